Hand-off views
==============

The chip takes two copies of ``babbler_vlc``, and ``make views`` (``mk/views.mk``) writes what it needs
from the final database of the flow. The run recorded here is ``make views THREADS=4`` at commit
3a8221a, on a shared machine. It read ``build/babbler_vlc/final.odb`` and ``final.def``, which the ECO
stage had written unchanged from the routed layout of 3bb6696 because it found nothing to repair. The
run took 2 min 19 s from an empty build folder, and the read-back check passed. ``VIEWS_FROM`` names
another database (``make views VIEWS_FROM=build/babbler_vlc/routed``), which was needed only before
the ECO stage existed.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept
   * - LEF abstract
     - ``views/babbler_vlc.lef``
     - committed
   * - Liberty model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), mode ``func``
     - ``views/babbler_vlc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - committed
   * - pin order
     - ``views/babbler_vlc_pins.rst``
     - committed
   * - scan chains
     - ``views/babbler_vlc_chains.rst``
     - committed
   * - netlist without fillers
     - ``build/views/babbler_vlc.v``
     - built
   * - SPEF of each corner
     - ``build/views/babbler_vlc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - built
   * - constraints by mode
     - ``build/views/sdc/``: copies of ``func.sdc``, ``shift.sdc``, ``views.sdc`` and ``babbler_vlc.sdc``,
       and the constraints of each model's session as the timer wrote them (``babbler_vlc_views_ss.sdc``
       and so on)
     - built

Each committed file begins with a comment that names ``make views``. The GDS is the ECO stage's own
``final.gds`` and is not copied.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - copy of the final database and DEF, so that a stage writing them meanwhile cannot mix two layouts
     - 4
   * - layout session: netlist, raw abstract, M8 straps, extraction and SPEF
     - 10
   * - abstract finished by script, pin table
     - 5
   * - model at SS, TT, FF (one session each)
     - 33, 34, 31
   * - scan chain table
     - 4
   * - read-back check
     - 16

Abstract
--------

The router's own abstract (``write_abstract_lef -bloat_occupied_layers``) blocks every layer in use over
the whole die, M8 and M9 included, and lists the threshold implant layers too. ``flow/views/abstract.py``
keeps the whole-die obstructions on M1 to M7 and replaces the one on M8 by the 19 straps of the supply
mesh there (1.6 um wide, both nets). M9 is left open outside the 30 straps that are the supply pins, so
the chip can route over the block on M8 and M9 between the straps. The script drops the implant layers,
adds ``ORIGIN``, ``SYMMETRY X Y`` and the row site ``asap7sc7p5t``, and fails if a signal net of the DEF
has a wire on M8 or M9 (the flow routes signals on M2 to M7).

The block is 332.64 by 209.52 um. Its 500 signal pins keep the layout's shapes: 298 on the west edge
and 79 on the east edge on M4 (0.084 by 0.024 um), 123 on the south edge on M5 (0.024 by 0.084 um).
``VDD`` and ``VSS`` have 15 straps each on M9.

Timing models
-------------

Each model is written in a session that loads only its corner's Liberty (``SLOW_LIBS``, ``TT_LIBS`` or
``FAST_LIBS`` of ``tools/tools.mk``) with the SRAMs' single typical view. With several corners loaded,
the fast model would take the slow corner's delays. ASAP7 has one extraction rule file
(``rcx_patterns.rules``, with a single model), so the layout session extracts once and the three SPEF
files are that one extraction under three names. The constraints are mode ``func`` from
``constraints/views.sdc``, which sets ``port_driver`` empty so that ``constraints/babbler_vlc.sdc``
gives the ports no driving cell. The model would otherwise count the BUFx4 at the clock pins into every
arc, and the chip times its own drivers. Modes ``func`` and ``shift`` keep their driver. Synthesis of
the RTL with the changed file gave the same netlist as before, and ``signoff run signoff/babbler_vlc.toml
--only sdc,slack`` at 97abee1 passed on the routed layout (sdc 23 of 23 items, slack 36 of 36, setup
+114.7 ps and hold +8.7 ps, in 40 min on a shared machine). Clocks are propagated through the
built tree, and the port budgets count from the registers' mean arrival, as in sign-off.

Each model has all 500 signal pins and 1,042 arc groups. The 316 inputs that reach registers have
setup and hold arcs (``sys_rst_n`` to both clocks), and the 167 outputs have clock-to-output arcs,
late and early. ``sys_rst_n`` also has combinational arcs to the 33 register port outputs. The 13
unread register port inputs, ``scan_en`` and ``test_mode`` (held at 0 in ``func``) have none. The
minimum period of ``clk`` reads 916.0, 646.2 and 508.0 ps at SS, TT and FF, and that of ``sys_clk``
1,612.2, 1,081.5 and 788.7 ps.

The block's own slack in the same sessions:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +105.0
     - +6.7
   * - TT
     - +224.3
     - +0.7
   * - FF
     - +294.8
     - -3.4

The FF hold miss is ``scan_in[0]`` into the ``SI`` pin of ``g_lane[3].u_lane.capture0[140]``, whose
budget starts at the pin with no driver in front. The flow's constraints put a BUFx4 there and read
+5.9 ps at FF. The model carries the requirement as the hold arc of ``scan_in[0]`` (145.0 ps after the
``clk`` edge at FF), and the chip closes it with its own driver and wire.

Insertion delay
---------------

Each model states the insertion delay of ``clk`` and ``sys_clk`` twice: as its minimum and maximum
clock-tree path tables, and as the attributes ``insertion_delay_min`` and ``insertion_delay_max`` on the
clock pin, which ``flow/views/liberty.py`` takes from those tables at a 0 ps input transition (rising
edge). The model's clock-tree paths are without the constraints' 5% derates, and the chip applies its
own. The block's late and early arrivals in the same session, derates included, are 1.05 and 0.95
times the model's figures.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - model min (ps)
     - model max (ps)
     - block early (ps)
     - block late (ps)
   * - ``clk``
     - SS
     - 211.3 (estimate)
     - 283.4
     - 200.7 (estimate)
     - 297.6
   * - ``clk``
     - TT
     - 167.0 (estimate)
     - 218.9
     - 158.7 (estimate)
     - 229.8
   * - ``clk``
     - FF
     - 142.3 (estimate)
     - 185.8
     - 135.2 (estimate)
     - 195.1
   * - ``sys_clk``
     - SS
     - 54.6
     - 66.8
     - 51.9
     - 70.1
   * - ``sys_clk``
     - TT
     - 40.7
     - 50.0
     - 38.7
     - 52.5
   * - ``sys_clk``
     - FF
     - 33.1
     - 40.6
     - 31.5
     - 42.7

At every corner the earliest ``clk`` sink is an SRAM clock pin, whose load comes from the SRAM's
typical view, so the least ``clk`` figures are estimates. In separate sessions on the same SPEF, the
16,178 flops alone started at 208.2, 163.3 and 138.2 ps at SS, TT and FF (early, derated). The integration
notes (section Clocks) give 238.0 to 290.7 ps at SS for the registers with the port driver of the
flow's constraints, which the views leave out.

Models against the block
------------------------

``flow/views/compare.py`` reads every port's figures from each model at 0 ps transitions and a 4 fF
load, and ``flow/views/timing.tcl`` measures the same on the block in the session that wrote the
model: for an input, the path to a register less the capture clock's required time after its edge
(setup), or the reverse on the shortest path (hold); for an output, the arrival after the launching
register's clock edge. The full lists are ``build/views/report/compare_*.txt``. The differences, model
less block, over all ports:

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 314 inputs, resets aside
     - setup
     - -30.0 to -29.9
     - -30.0 to -29.9
     - -30.0 to -29.9
   * - 314 inputs, resets aside
     - hold
     - -8.0
     - -8.0
     - -8.0
   * - 167 outputs
     - clock to output, late
     - -34.8 to -14.9
     - -24.7 to -10.2
     - -19.9 to -7.5
   * - 167 outputs
     - clock to output, early
     - +8.9 to +31.3
     - +6.1 to +22.4
     - +4.6 to +17.3

The input checks equal the block's less the clock uncertainty of the constraints (30 ps setup, 8 ps
hold), which the chip adds itself. The output delays come without the 5% derates: the block's late
arrival divided by 1.05, and its early one by 0.95, lie within 1.2 ps of the model at nine outputs in
ten at SS (0.8 ps at TT, 0.6 ps at FF). ``q_redo_valid`` and ``q_ready``, which the reset
synchronizer's second stage gates, are the exception. At SS their late arrival reads 7.2 and 2.5 ps
after the model's with the derate, so the model is that much short for the chip's setup at these two
pins. Their early arrival reads 9.3 and 3.6 ps after the model's, which is on the safe side for hold.
Section Optimistic arcs below traces the shortfall to the load at which this comparison read the
tables, not to the model.
Some ports at SS:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - model (ps)
     - block (ps)
   * - ``q_data[0]``
     - setup
     - -21.4
     - +8.6
   * - ``q_valid``
     - setup
     - -28.0
     - +2.0
   * - ``m_axis_tready``
     - setup
     - 171.8
     - 201.8
   * - ``cfg_req``
     - hold
     - -3.8
     - +4.2
   * - ``m_axis_tdata[0]``
     - clock to output, late
     - 421.7
     - 443.2
   * - ``m_axis_tvalid``
     - clock to output, late
     - 558.4
     - 586.5
   * - ``q_ready``
     - clock to output, early
     - 413.1
     - 395.8
   * - ``cfg_ack``
     - clock to output, late
     - 477.4
     - 501.5
   * - ``rst_n``
     - setup
     - -37.7
     - +195.6
   * - ``sys_rst_n``
     - setup
     - 580.1
     - 297.1

The block times ``rst_n`` and ``sys_rst_n`` to their synchronizers by ``set_max_delay 1021
-ignore_clock_latency``. The model leaves out exceptions given with ``-to`` (the tool warns of it)
and gives the resets ordinary setup and hold arcs to the clocks of the registers that they reach. Their
setup figures differ by 133 to 283 ps, and the hold figure of ``sys_rst_n`` by 68 to 85 ps, over the
three corners. This comparison set the largest arc of a port, to either clock, against the block's
worst path alone; section Optimistic arcs compares them clock by clock and gives the correction. No
path from an input port ends at an SRAM, and none to an output port starts at one (up to 1,000 paths
a port, at SS), so the port arcs do not rest on the SRAM views.

Read-back check
---------------

``checks/views_check.tcl`` runs in OpenROAD, and ``make views`` fails when it fails. It reads the kit's
LEFs, the abstract as a macro and the DEF of the copied database, then each model into the timer. It
holds the abstract's size to the die, and every DEF port, the supply pins included, to a LEF pin of the
same direction with the same shapes on the same layers, and fails on a LEF pin that is no port. In each
model every signal port must be a pin of the same direction and no pin may be missing from the layout.
``clk`` and ``sys_clk`` must be clock pins, every input with a load must have setup and hold arcs from
its clock, and every output a clock-to-output arc from its clock (``sys_clk`` for ``cfg_``,
``sys_rst_n`` and scan chain 16, ``clk`` for the rest). Inputs without a load and the two test controls
are listed, not judged. On the views above it printed::

    abstract: 502 pins, 332640 by 209520 as the die
    babbler_vlc_ss: 500 pins, clock pins clk, sys_clk, arcs on every read port; unread inputs without
        arcs: 13 (cfg_addr[0], cfg_addr[1], cfg_wdata[12], ..., cfg_wdata[31])
    babbler_vlc_tt: (the same)
    babbler_vlc_ff: (the same)
    VIEWS PASS

The 13 unread inputs are those that the sign-off configuration allows as unread.

Seen to fail
------------

``make views-check-bad`` copies the abstract and the SS model, takes ``m_axis_tvalid`` out of each,
and runs the check on each copy. It passes only when the check fails and names the pin. At 3a8221a it
took 36 s::

    VIEWS FAIL  port m_axis_tvalid of the layout is no pin of the LEF
    views-check: failed (exit 1), log in build/views/bad/check_lef.log
    VIEWS FAIL  babbler_vlc_ss: no pin m_axis_tvalid
    views-check: failed (exit 1), log in build/views/bad/check_lib.log
    views-check-bad: the check failed on both damaged views, as it must

Other damaged copies were checked by hand with ``make views-check VIEWS_CHECK_LEF=... VIEWS_CHECK_LIBS=...``:

.. list-table::
   :header-rows: 1

   * - damage
     - result
   * - abstract, the ``m_axis_tvalid`` shape moved 0.048 um north
     - ``VIEWS FAIL  pin m_axis_tvalid: layout {M4 332556 76272 332640 76296}, LEF {M4 332556 76320 332640
       76344}``
   * - abstract, ``q_valid`` on M6 in place of M4
     - ``VIEWS FAIL  pin q_valid: layout {M4 0 108336 84 108360}, LEF {M6 0 108336 84 108360}``
   * - FF model, ``sys_clk`` without ``clock : true``
     - ``VIEWS FAIL  babbler_vlc_ff: sys_clk is no clock pin``
   * - TT model, ``m_axis_tdata[7]`` related to ``sys_clk``
     - ``VIEWS FAIL  babbler_vlc_tt: pin m_axis_tdata[7] has no output arc from clk (it has {output
       sys_clk})``

Rebuilding
----------

Two full runs of ``make views`` at 3a8221a, the second from an empty build folder, wrote byte-identical
abstracts, models and tables, so sign-off's ``rebuilt`` check can compare the committed files under ``views/`` with those
of ``build/views/``. The extraction itself can vary in the last digits of a few couplings from run to
run (seen when each corner extracted on its own), which is why one extraction serves all three
corners.

Not checked
-----------

The abstract has no antenna figures. The chip's routing over M8 and M9 was not tried, and the models
were not read into a chip-level timing run. Models for mode ``shift`` were not written; its constraints
are only copied. The SPEF files were read back by the timer and not compared with another extractor.

Views of the final layout
-------------------------

The supply grid changed after the run above (M8 at 10.8 um, record *Power and IR drop*), so the views
were written again by ``make views-update THREADS=4`` on the final layout of commit ff17295 and
committed in aa74eb3. The read-back check passed (``VIEWS PASS``, 502 LEF pins, size equal to the die,
500 pins and both clock pins in each model). The pins kept their places. The LEF now blocks M8 under
38 straps, and the VSS straps on M9 end at 207.369 um like those of VDD. The insertion delay on the
clock pins of the new models, without derates and driving cell:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 212.9 to 286.0
     - 168.3 to 221.1
     - 143.6 to 185.8
   * - ``sys_clk``
     - 55.0 to 67.2
     - 41.0 to 50.2
     - 33.3 to 40.8

The models against the block in the same sessions, model less block over all ports: input setup
-30.0 ps and hold -8.0 ps at every corner (the clock uncertainty), clock to output late -35.9 to
-14.8 ps at SS, -25.8 to -10.1 ps at TT and -20.9 to -7.5 ps at FF, and early +8.4 to +31.9 ps at SS,
+6.1 to +23.2 ps at TT and +4.6 to +18.0 ps at FF, as before the derates and the scan outputs' chain
ends. ``make signoff`` builds the views again from its own layout, and sign-off's ``rebuilt`` check
compares them with these (record *Sign-off*, section Final whole sign-off).

Optimistic arcs
---------------

The chip times each model with a 5% derate either way on its delay arcs (clock to output, and the
combinational arcs from ``sys_rst_n``) and adds its own clock uncertainty, 30 ps for setup and 8 ps
for hold, to its check arcs, as the block's constraints do. Under that rule a model is optimistic where
its late arc times 1.05 falls below the block's late arrival, its early arc times 0.95 exceeds the
block's early arrival, or a setup or hold arc plus the uncertainty falls below the block's figure.
``make views`` now fails when any arc is optimistic by more than 0.5 ps at any corner.

The runs below read the final layout that the committed views of aa74eb3 were written from
(``build/babbler_vlc/final.odb`` and ``final.def``). Their LEF is identical to the committed one, and
their models differ from the committed ones only in the reset tables described below.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - ``make views VIEWS_DIR=build/views_dev THREADS=4``, comparison as it was
     - 5c99a9f
     - 2 min 42 s
     - passed, the comparison did not judge
   * - ``make views VIEWS_DIR=build/views_dev THREADS=4``
     - 68d25df
     - 3 min 34 s
     - ``VIEWS PASS``, comparison passed at SS, TT and FF
   * - ``make views-compare-bad VIEWS_DIR=build/views_dev``
     - 68d25df
     - 2 s
     - passed (the comparison failed on both damaged inputs)
   * - ``make views VIEWS_DIR=build/views_dev/transitions VIEWS_TRANSITIONS="0 0 40 0 0 40 40 40"
       THREADS=4``
     - 68d25df
     - 5 min 57 s
     - failed at every corner on nine ``scan_in`` setup arcs at a 40 ps data transition

Outputs gated by the reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path to ``q_redo_valid`` at SS starts at ``u_rst_sync.u_sync.sync_stage2``, whose clock pin
sees the edge at 267.9 ps, and runs through the reset buffer tree and a NOR2 into the output buffer
``output9791``. That buffer drives 7.66 fF, of which 4 fF are the constraints' load and 3.66 fF the
block's own wire to the pin. The model states those 3.66 fF as the pin's capacitance, and its delay
tables are indexed by the whole capacitance on the net, starting at 3.66 fF. A timer that reads the
model adds the pin's capacitance to the chip's load, as the block's own session does. The comparison
looked the tables up at 4 fF alone, so it read every output short by the table's slope times the pin's
capacitance: 8.6 ps at ``q_redo_valid`` and 1.0 ps at ``q_ready`` at SS, less than 1.4 ps at every
other output. The model itself is right. At 7.66 fF its late arc is 516.35 ps, and 1.05 times that is
542.17 ps against the block's 542.04 ps, so the writer left nothing on the path out.

The comparison now looks the output tables up at 4 fF plus the pin's capacitance. A separate OpenSTA
session read each final model under a wrapper netlist, with 4 fF on every output and the clocks
propagated from 0 ps, and its arrivals at all 167 outputs agreed with those of ``compare.py`` within
0.001 ps at SS, TT and FF. That session is not part of the flow.

Reset pins
~~~~~~~~~~

The constraints bound ``rst_n`` and ``sys_rst_n`` to their synchronizers by ``set_max_delay 1021
-ignore_clock_latency``, and the paths between the clocks by the same bound. The model writer leaves
out exceptions given with ``-to``, and in a trial session a ``set_max_delay`` given with ``-from``
alone changed no arc either. So the reset arcs stay ordinary register checks, the data path plus the
setup time less the capture clock's insertion delay, while the bound counts no insertion delay.
``sys_rst_n`` reaches three kinds of register. The bound ends at its own synchronizer in the
``sys_clk`` domain and, through an OA222 gate and the reset buffer tree, at the first stage of
``u_cdc.u_sync_cross_rst`` in the ``clk`` domain. Ordinary ``sys_clk`` paths through the same tree
end at the rest of that domain.

``flow/views/liberty.py`` now lifts the setup arcs of the two reset pins by the shortfall that the
block's figures of the same session show, the chip's 30 ps counted, with every entry of the rise and
fall tables moved alike. It prints what it lifted. Against ``sys_clk`` the 1021 ps bound has to sit
within the 5,000 ps period, so the setup arc of ``sys_rst_n`` to ``sys_clk`` reads about 4 ns
(4,063.6 ps at SS), which asks for ``sys_rst_n`` within 906 ps of a ``sys_clk`` edge at the pin. The
hold arcs needed no change. The model keeps a hold arc of ``sys_rst_n`` to ``clk`` (84.8 ps at SS),
which the block lacks because the constraints take hold checks off between the clocks. It is the only
arc of each model without a figure of the block.

The comparison
~~~~~~~~~~~~~~

``flow/views/timing.tcl`` writes the block's figures per pin, figure and related pin. An input has a
setup and a hold figure for each clock whose registers it reaches, an output a late and an early figure
for each launching clock, and each path from an input to an output gives the output a late and an early
figure related to that input. ``flow/views/compare.py`` reads each model as the timer does. It takes
the worst of rise and fall and of parallel arcs, at 0 ps transitions on the clock and data pins and at
4 fF plus the pin's capacitance on the outputs. ``make views`` runs it at SS, TT and FF before its
verdict. A corner fails on an arc optimistic by more than 0.5 ps, a figure of the block without a pin
or arc in the model, a pin with arcs and no figure of the block, an arc type that it does not read, a
line that it cannot read, a missing file, and a figure file without its closing count. Each failure is
printed with its pin, figure, related pin and corner, then one summary line per corner. The full lists
are ``report/compare_*.txt`` in the views' build folder. ``VIEWS_TRANSITIONS`` sets other pairs of
clock and data transition.

The figures per clock took ``make views`` from 2 min 42 s to 3 min 34 s.

Seen to fail
~~~~~~~~~~~~

``make views-compare-bad`` first runs the comparison on the SS model as built, which must pass. It
then copies the model with the late arc of ``q_redo_valid`` 5 ps faster (``flow/views/faster.py``, both
delay tables) and cuts the last line off the block's figures, and passes only when the comparison
fails on each copy for that reason. At 68d25df::

    faster: late arc of q_redo_valid 5 ps faster in build/views_dev/bad_compare/babbler_vlc_ss.lib
    compare ss: PASS, 1033 figures at 0/0 ps, setup -0.02 (cfg_wdata[21]), hold -0.00 (q_data[137]), late +0.09 (cfg_rdata[4]), early +0.00 (cfg_rdata[1]), 0 failed
    compare ss: FAIL q_redo_valid late clk at 0/0 ps: model 511.35, block 542.04, optimistic by 5.12 ps
    compare ss: FAIL, 1033 figures at 0/0 ps, setup -0.02 (cfg_wdata[21]), hold -0.00 (q_data[137]), late -5.12 (q_redo_valid), early +0.00 (cfg_rdata[1]), 1 failed
    compare ss: FAIL cannot read: build/views_dev/bad_compare/ports_ss.txt: no figures or no end line
    views-compare-bad: the comparison failed on both damaged inputs, as it must

``compare.py`` run by hand on the raw models of the run at 68d25df, before ``liberty.py`` lifts the
reset arcs, failed at every corner on the three reset setup arcs and on nothing else.

Before and after
~~~~~~~~~~~~~~~~

Margins under the chip's rule, in ps, where a negative margin is optimistic. Before is the run at
5c99a9f, whose comparison read the output tables at 4 fF and set the largest arc of a port against its
worst path, and after is the run at 68d25df.

.. list-table::
   :header-rows: 1

   * - pin
     - figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``q_redo_valid``
     - late
     - -8.58
     - +0.13
     - -6.29
     - +0.04
     - -5.30
     - +0.10
   * - ``q_redo_valid``
     - early
     - +10.04
     - +0.18
     - +6.86
     - +0.20
     - +5.07
     - +0.18
   * - ``q_ready``
     - late
     - -1.02
     - +0.25
     - -0.78
     - +0.25
     - -0.58
     - +0.24
   * - ``q_ready``
     - early
     - +1.70
     - +0.16
     - +1.13
     - +0.10
     - +0.84
     - +0.09
   * - ``rst_n``
     - setup to ``clk``
     - -204.35
     - 0.00
     - -154.97
     - 0.00
     - -127.55
     - +0.01
   * - ``rst_n``
     - hold to ``clk``
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - ``sys_rst_n``
     - setup to ``clk``
     - +313.64 (the ``sys_clk`` arc against this figure)
     - 0.00
     - +214.85
     - 0.00
     - +162.68
     - 0.00
   * - ``sys_rst_n``
     - setup to ``sys_clk``
     - not compared (-3,478.96 on the raw model)
     - 0.00
     - not compared (-3,640.03)
     - 0.00
     - not compared (-3,727.56)
     - 0.00
   * - ``sys_rst_n``
     - hold to ``sys_clk``
     - +89.72 (the ``clk`` arc against this figure)
     - 0.00
     - +77.78
     - 0.00
     - +74.91
     - 0.00

The least margin of each figure over all pins after the change, at 68d25df:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - late
     - early
   * - SS
     - -0.02 (``cfg_wdata[21]``)
     - -0.00 (``q_data[137]``)
     - +0.09 (``cfg_rdata[4]`` from ``sys_rst_n``)
     - +0.00 (``cfg_rdata[1]``)
   * - TT
     - -0.01 (``cfg_wdata[17]``)
     - -0.00 (``q_data[100]``)
     - +0.04 (``q_redo_valid``)
     - -0.00 (``scan_out[16]``)
   * - FF
     - -0.00 (``cfg_wdata[0]``)
     - -0.00 (``q_data[11]``)
     - +0.05 (``cfg_rdata[26]``)
     - +0.00 (``cfg_rdata[24]``)

The margins below zero are the model's rounding to two decimals. Every corner compared 1,033 figures.

Open
~~~~

The comparison of ``make views`` runs at 0 ps transitions. At a 40 ps data transition the run with
``VIEWS_TRANSITIONS="0 0 40 0 0 40 40 40"`` found the setup arcs of nine ``scan_in`` pins optimistic
at every corner, by up to 3.8 ps (``scan_in[2]``, the same at SS, TT and FF). A 40 ps clock transition
alone passed, and so did every other arc. These are the pins with the longest wires inside the block
(24.1 fF at ``scan_in[2]``). The block's wire delay from the pin to the first buffer grows with the
transition at the pin (12.1 to 15.8 ps at ``scan_in[2]`` at SS, in a report of that path), and the
model's tables leave that growth out. The arcs check the scan inputs of the flops, which mode ``func`` holds unselected. They are
not corrected.

No model was read into a chip-level timing run.

Views of the layout with the capture pass
-----------------------------------------

The ECO stage's capture pass added 207 hold buffers on the paths between the two clocks (record *ECO
stage*), so the views were written again by ``make views-update BUILD=build/capflow
VIEWS_DIR=build/capviews THREADS=4`` at 3ffbd72 from that layout (8 min 53 s beside other runs) and
committed in 9df8447. ``make signoff`` on a clean clone of c349955 built a ``final.def`` identical to
the one these views were read from. The read-back check passed, the LEF and the pin and chain tables
are unchanged, and the comparison passed at every corner::

    liberty ss: clk insertion 212.9 to 286.0 ps, sys_clk insertion 55.0 to 67.2 ps; lifted rst_n setup to clk +204.35 ps, sys_rst_n setup to clk +190.94 ps, sys_rst_n setup to sys_clk +3478.93 ps
    compare ss: PASS, 1033 figures at 0/0 ps, setup -0.02 (cfg_wdata[21]), hold -0.00 (q_data[137]), late +0.09 (cfg_rdata[4]), early +0.00 (cfg_rdata[1]), 0 failed
    compare tt: PASS, 1033 figures at 0/0 ps, setup -0.01 (cfg_wdata[17]), hold -0.00 (q_data[100]), late +0.04 (q_redo_valid), early -0.00 (scan_out[16]), 0 failed
    compare ff: PASS, 1033 figures at 0/0 ps, setup -0.00 (q_data[104]), hold -0.00 (q_data[11]), late +0.05 (cfg_rdata[26]), early +0.00 (cfg_rdata[24]), 0 failed

Against the models of the run at 68d25df on the layout before the capture pass, the arcs of
``sys_rst_n`` to ``clk`` moved most: its path to the first stage of ``u_cdc.u_sync_cross_rst`` now
runs through the new hold buffers, so at SS its setup arc grew from 241.1 to 451.7 ps and its hold
arc fell from 84.8 to -100.1 ps. Every other arc of 111 changed pins moved by less than 0.5 ps.

Constraints by mode
-------------------

Until f8220f9, ``make views`` copied ``func.sdc``, ``shift.sdc``, ``views.sdc`` and
``constraints/babbler_vlc.sdc`` into the views' ``sdc/`` folder. Mode ``capture``, the only one that
times the 62 endpoints between ``clk`` and ``sys_clk`` for hold, was not among them in any release, and
each copy begins by sourcing ``constraints/babbler_vlc.sdc`` by a path relative to the reader's folder,
which in turn sources the sign-off installation's ``sdc.tcl``. Outside this checkout the copies fail at
their first line, and inside it they read the working files. Only the models' own constraints were
written flat.

``flow/views/modes.tcl`` now writes each of ``func``, ``shift`` and ``capture`` flat, one session a
mode and corner with that corner's Liberty and SPEF only, after placing the port budgets on the built
tree and propagating the clocks, as the sign-off reads them. ``views-sdc-check`` reads every file alone
(``checks/sdc_read.tcl``) beside the views' netlist with its corner's Liberty, from an empty folder, and
fails on an error, a warning while the file is read, a ``source`` command, or clocks other than
``clk`` and ``sys_clk``. ``views-sdc-check-bad`` runs it on a copy of ``constraints/func.sdc`` and
passes only when it fails.

In ``make views THREADS=8`` on a clone of f8220f9, release 1.0.1's layout, the nine sessions took 3 s
each, the files hold 1,545 lines (``func``, ``shift``) and 1,533 (``capture``), and the check took
about 25 s with the files side by side::

    SDC PASS  babbler_vlc_func_ss.sdc: clocks clk sys_clk
    ...
    SDC PASS  babbler_vlc_capture_ff.sdc: clocks clk sys_clk
    views-sdc-check: 9 constraint files read alone
    SDC FAIL  /work/b30/build/views/sdc_bad/babbler_vlc_func_ss.sdc: Error: babbler_vlc_func_ss.sdc, 8 couldn't read file "constraints/babbler_vlc.sdc": no such file or directory
    views-sdc-check-bad: the check failed on the source constraints of mode func, as it must

The other four releases gave the same verdicts. The flat files were read only by this check and by no
chip-level timing run. A file names each port budget's reference register by its pin, so it reads only
beside the netlist of its own release.
