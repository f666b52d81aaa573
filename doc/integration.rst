BABBLER-VLC integration notes
=============================

``babbler_vlc`` is placed twice on the chip, each copy between its encoder
core on the west and its packet DMA on the east, on the clock spine that the
three share. This page gives what the chip needs beyond the port list in
*BABBLER-VLC interface*. Unless a figure names another run, it comes from
the final layout, which ``make signoff`` builds from the RTL through the ECO
stage, and from the views that ``make views`` writes from it (run records
*Sign-off*, section Final whole sign-off, and *Hand-off views*).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - state
     - written by
   * - GDS, top cell ``babbler_vlc``, the SRAMs as their abstracts
     - ``build/babbler_vlc/babbler_vlc.gds``
     - built, not committed
     - ``make gds``
   * - LEF abstract
     - ``views/babbler_vlc.lef``
     - committed, compared by sign-off's ``rebuilt`` check
     - ``make views``, copied by ``make views-update``
   * - Liberty at SS (0.63 V, 100 C), TT and FF, mode ``func``
     - ``views/babbler_vlc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - committed, compared by ``rebuilt``
     - ``make views``, one session a corner
   * - pin order
     - ``views/babbler_vlc_pins.rst``
     - committed, compared by ``rebuilt``
     - ``make views``
   * - scan chain order
     - ``views/babbler_vlc_chains.rst``
     - committed, compared by ``rebuilt``
     - ``make views``
   * - scan-inserted netlist without fillers
     - ``build/views/babbler_vlc.v``
     - built
     - ``make views``
   * - SPEF at SS, TT and FF
     - ``build/views/babbler_vlc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - built; ASAP7 has one set of extraction rules, so the three are the
       same extraction
     - ``make views``
   * - constraints of modes ``func``, ``shift`` and ``capture`` at SS, TT
       and FF, each readable alone
     - ``build/views/sdc/babbler_vlc_func_ss.sdc`` and the other eight
     - built, written flat by the timer with the port budgets placed on
       the corner's built tree and the clocks propagated
     - ``make views``, one session a mode and corner
   * - constraints of the Liberty models (``func`` without port drivers)
     - ``build/views/sdc/babbler_vlc_views_ss.sdc``, ``_tt``, ``_ff``
     - built, written flat in the models' sessions
     - ``make views``

``make views`` reads the LEF back into a database beside the layout's DEF
and each Liberty into the timer, and fails when a pin, the size, a pin layer
or a clock arc differs from the layout (``VIEWS PASS`` on the final layout).
It also reads each constraint file alone beside the views' netlist from an
empty folder and fails on an error, a warning or a ``source`` command. Mode
``capture`` is the only one that times the paths between ``clk`` and
``sys_clk`` for hold; a chip that times its scan capture must use it.
The Liberty models leave out the ports' driving cell and the 5% derates,
which the chip applies with its own drivers. The chip must derate every
delay arc of a model by 5% either way (1.05 late and 0.95 early, on the
clock-to-output arcs and on the arcs from ``sys_rst_n`` to the register
port outputs) and must add its own clock uncertainty to the setup and hold
arcs (30 ps and 8 ps in the block's constraints). The capacitance of an
output pin is the block's wire to that pin, and the timer adds it to the
chip's load, as the output tables expect. Under this rule no arc of the
three models is optimistic against the block's own timing by more than
0.5 ps at 0 ps transitions, and ``make views`` fails otherwise (run record
*Hand-off views*, section Optimistic arcs, run at 68d25df).

The setup arcs of ``rst_n`` and ``sys_rst_n`` carry the block's bound of
1021 ps from each pin to its synchronizer, clock latency not counted, in
place of ordinary register checks. Against ``sys_clk`` the bound lies
within the 5,000 ps period of mode ``func``, so ``sys_rst_n`` has a setup
arc of about 4 ns there and must reach the pin within about 950 ps of a
``sys_clk`` edge. A chip that declares ``clk`` and ``sys_clk``
asynchronous does not time the arc of ``sys_rst_n`` to ``clk`` and must
bound that path itself. At a 40 ps transition on the data pins, the setup
arcs of twelve ``scan_in`` pins are optimistic by up to 3.8 ps, which the
chip must cover with its own margin.

Pins and edges
--------------

The block is 332.64 x 209.52 um (die), with its rows on a 328.32 x 205.20 um
core 2.16 um inside the outline. Its 500 signal pins sit on three edges,
every pin 0.024 um wide on a 0.096 um pitch where they are packed:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 298
     - ``q_*`` to the encoder core
   * - east
     - M4
     - 79
     - ``m_axis_*`` to the packet DMA
   * - south
     - M5
     - 123
     - ``clk``, ``rst_n``, ``sys_clk``, ``sys_rst_n``, ``cfg_*``,
       ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``

The north edge has no pin. ``views/babbler_vlc_pins.rst`` gives every port
with its edge, layer, position and order along the edge.

Routing over the block and keep-out
-----------------------------------

The abstract blocks M1 to M7 over the whole block. M8 is blocked only
under the 38 supply straps of the block's mesh (1.6 um, a VDD and VSS pair
every 10.8 um, running east-west), and M9 only under the 30 supply pins
(1.6 um, a pair every 21.6 um, running north-south). The chip may route
over the block on M8 and M9 between those straps. The block needs no halo
for its own rules, since its rows and taps end 2.16 um inside the outline.
The chip should keep its own cells and wires clear of the west, east and
south edges for a few microns, so that the densely packed M4 and M5 pins
can be reached.

Clocks
------

``clk`` comes from the clock spine that the encoder core and the packet
DMA share. Their trees are capped at 350 ps of insertion delay, and the
block's own tree is built to the same cap, with every flop and SRAM clock
pin within 80 ps of each other. The wide crossings with the neighbours
(``q_data`` and ``m_axis_tdata``) close only when the three trees match.
``sys_clk`` is asynchronous to ``clk``.

Each Liberty model states the insertion delay on its clock pins
(``insertion_delay_min`` and ``insertion_delay_max``, and the model's
minimum and maximum clock-tree tables), from the clock pin to the block's
sinks, without derates and without a driving cell:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 204.4 to 264.1
     - 162.1 to 206.2
     - 138.2 to 173.9
   * - ``sys_clk``
     - 55.2 to 64.8
     - 40.6 to 48.6
     - 32.6 to 39.9

The least ``clk`` figure at each corner is an SRAM clock pin, whose load
comes from the SRAM's typical view, so it is an estimate. With the block's
own constraints (a ``BUFx4`` driving the clock pin and the late 5% derate),
a timing session on the final layout and its extraction gives these arrival
times at the registers alone:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - least (ps)
     - most (ps)
     - mean (ps)
   * - ``clk``, SS (16,178 registers)
     - 253.8
     - 289.4
     - 267.8
   * - ``clk``, FF
     - 166.5
     - 188.1
     - 174.9
   * - ``sys_clk``, SS (292 registers)
     - 79.7
     - 84.1
     - 81.6
   * - ``sys_clk``, FF
     - 43.5
     - 48.7
     - 45.7

Sign-off's own mean arrival at the registers, which the port budgets count
from, is 251.6 ps at SS, 196.6 ps at TT and 166.0 ps at FF for ``clk``, and
75.2, 54.0 and 42.6 ps for ``sys_clk`` (``make signoff`` at 3f8e040, with the
driving cell and without derates). In the session of the table above the
SRAM clock pins come 13 to 31 ps before the registers' median at SS, and
at FF from 19 ps before it to 1.2 ps after it.

The port budgets of the ``q_`` and ``m_axis_`` ports count from the mean
arrival at the registers (*BABBLER-VLC specification*, section Timing
budget). A neighbour whose own registers see a different arrival moves
these budgets by the difference. The registers at those ports lie within
8.9 ps of the mean at SS (``make check-clocks`` on the final layout).

Power
-----

The block's supply pins are the 15 VDD and 15 VSS straps on M9. The static
IR-drop limit of 3% per rail at SS (18.9 mV of 0.63 V) is for the block and
the chip together. Sign-off takes the block's own drop with ideal supplies
at those pins, at the power of the workload test (``make signoff`` at
3f8e040):

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop
     - left to the chip's grid
   * - VDD
     - 1.76%, 11.1 mV
     - 1.24%, 7.8 mV
   * - VSS
     - 1.63%, 10.2 mV
     - 1.37%, 8.7 mV

These are estimates, since the SRAMs' power comes from their typical view
and the powers stated for them (run record *Power and IR drop*), 163.9 mW
for the block. The worst drop lies at the header SRAMs in the west of the
middle band, so a chip bump or strap near x = 50 um helps most.

Resets and first access
-----------------------

``rst_n`` and ``sys_rst_n`` are asynchronous at the pins and act through
synchronizers on their own clocks, so each clock must run while its reset
is asserted, for at least three cycles. The stream port of the packet DMA
must take ``rst_n`` as its own reset: a core reset cuts the NAL unit in
flight, which then ends without ``m_axis_tlast``, and the DMA drops it. The
encoder core's quantizer can keep running through a core reset, because
the block drops beats until the next picture start, but it must forget any
re-request that it had not answered. A reset of the register port alone,
however long, does not stop the core: pictures that start during it are
coded and sent with the copy the core holds.

Before the first picture, software writes ``MTU`` (0x0004) and
``PIC_SIZE`` (0x0008) and then 1 to ``APPLY`` (0x000C); the block takes the
new values at the next picture start. Without an ``APPLY`` since
``sys_rst_n`` the core keeps the copy it holds. After ``rst_n`` that copy is
the reset values (MTU 1,400 bytes, 1,200 in release 1.4, and 120 x 68
macroblocks), and after ``sys_rst_n`` alone it is the copy last loaded. The host also sends the sequence and picture parameter sets,
with the values in *BABBLER-VLC interface*, section Coded stream. The
status counters are read on the register port.

Test
----

The block has full scan on 17 chains of SDFH flops, stitched by location
within one clock domain each. Chains 0 to 15 shift on ``clk`` and chain 16
on ``sys_clk``. A chain marked inverting gives at ``scan_out`` the
complement of what entered at ``scan_in``. ``views/babbler_vlc_chains.rst``
lists each chain with its first and last flop; ``make check-scan`` shifts
every chain bit by bit on the final netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - polarity
   * - 0 to 6, 8 to 14
     - ``clk``
     - 1,011
     - inverting
   * - 7, 15
     - ``clk``
     - 1,012
     - upright
   * - 16
     - ``sys_clk``
     - 292
     - upright

The chains hold all 16,470 flops. The lane clock gates take ``scan_en`` as
their test enable, so they are open during shift.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - constraints
   * - functional
     - 0
     - 0
     - ``clk`` 979.2 MHz, ``sys_clk`` 200 MHz
     - ``func``
   * - scan shift
     - 1
     - 1
     - both at 100 MHz
     - ``shift``
   * - capture
     - 0
     - 1
     - both at 100 MHz, one edge
     - ``capture``

With ``test_mode`` = 1 both reset pins act directly on their registers,
without the synchronizers. Shift and capture are timed in modes ``shift``
and ``capture`` at SS, TT and FF by sign-off. In a capture cycle the chip
must give ``clk`` and ``sys_clk`` the same tester edge: the paths between
the two domains are timed as one clock there, with the block's own tree
difference (*BABBLER-VLC specification*, section Test). A register behind
a lane clock gate captures only when its gate's functional enable is 1, so
the pattern generator must model the 12 gates. ``make check-scan`` gives
one capture cycle after the shift test and compares the captured bits with
what the netlist computes. In
functional mode ``scan_in[15:0]`` and ``scan_out[15:0]`` are timed against
the mean arrival of ``clk`` with a quarter of its period each way, and
``scan_in[16]`` and ``scan_out[16]`` against ``sys_clk``. Without a driving
cell the block meets every hold check at FF, by 2.2 ps at the least, at
``scan_in[7]`` (the views' FF session in ``make signoff`` at 3f8e040), so
the chip's scan driver and wire need add no delay for the FF model's hold
arcs.

Release 1.1
-----------

Release 1.1 is release 1.0.1 with the functional ECO ``nonref``, which lets
the encoder core mark P pictures as non-reference in bit 75 of the header
record (*BABBLER-VLC interface*, section Header record). The ECO was made on
the final layout of release 1.0.1 with every released cell, port and pin
held, so nothing changes at the chip's boundary. ``make views-nonref``
fails unless the abstract and the pin table of the ECO layout equal those
of release 1.0.1 byte for byte, so ``views/babbler_vlc.lef`` and
``views/babbler_vlc_pins.rst`` serve both releases. The pin order,
placement, keep-out, supply straps and clock pins above stand unchanged.

.. list-table::
   :header-rows: 1

   * - view of release 1.1
     - file
     - written by
   * - GDS
     - ``build/babbler_vlc_nonref_layout/babbler_vlc.gds``, built
     - ``make nonref-gds``
   * - LEF abstract and pin order
     - ``views/babbler_vlc.lef``, ``views/babbler_vlc_pins.rst``, as
       release 1.0.1
     - ``make views-nonref``, compared with release 1.0.1's
   * - Liberty at SS, TT and FF
     - ``views_nonref/babbler_vlc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views-nonref``, copied by ``make views-nonref-update``
   * - scan chain order
     - ``views_nonref/babbler_vlc_chains.rst``
     - ``make views-nonref``

The Liberty models of release 1.1 keep every pin and arc of release 1.0.1,
and pass the same comparison with the block under the rule above. At the
comparison's 0 ps transitions the figures moved by at most 2.10 ps
(``make views-nonref-diff``, which lists each one, in ``make signoff`` at
3f8e040):

.. list-table::
   :header-rows: 1

   * - corner
     - figures
     - moved by 0.05 ps or more
     - largest moves
   * - SS
     - 1,034
     - 180
     - ``scan_out[3]`` early +2.10 ps and late +1.83 ps, ``scan_out[6]``
       early +0.85 ps and late +0.82 ps, ``m_axis_tdata[49]`` early +0.81 ps
   * - TT
     - 1,034
     - 177
     - ``scan_out[3]`` early +1.28 ps and late +1.23 ps, ``scan_out[6]``
       late +0.58 ps, ``scan_in[4]`` hold +0.57 ps
   * - FF
     - 1,034
     - 171
     - ``scan_out[3]`` late +0.94 ps and early +0.91 ps, ``scan_in[4]``
       hold +0.44 ps, ``scan_out[6]`` early +0.44 ps

A chip that places release 1.1 takes its models from ``views_nonref/``.
For test, the new register
``u_header.info_non_ref`` is on chain 7, which now holds 1,013 flops and is
still upright, so the chains hold 16,471 flops. The pattern generator
must take the chain order of ``views_nonref/babbler_vlc_chains.rst`` for
release 1.1.

Speed grade
-----------

The speed grade ``babbler_vlc_fast`` runs the function of release 1.0.1 at
1,101.6 MHz (907.7 ps) for parts whose coder serves eighteen 1080p30
streams. It is a layout of its own, built from the same RTL with its own
constraints and settings, in release 1.0.1's outline and with its pins: the
LEF and pin table that ``make fast-views`` writes must equal
``views/babbler_vlc.lef`` and ``views/babbler_vlc_pins.rst`` byte for byte,
so the pin order, placement, keep-out and supply straps above stand. The
port budgets in nanoseconds are release 1.0.1's, and only the ``clk``
period changes. Its Liberty models and chain table are in ``views_fast/``
and its GDS is ``build/babbler_vlc_fast/babbler_vlc.gds`` from ``make
fast-gds``. It is release 1.2, signed off beside releases 1.0.1 and 1.1
(run record *Releases*, section Release 1.2; its runs in *Speed grade
babbler_vlc_fast*).

The figures below are from the views of ``make signoff`` at 3f8e040, the
grade's against those of release 1.0.1, at the comparison's 0 ps
transitions:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - 1.0.1, SS
     - grade, SS
     - 1.0.1, FF
     - grade, FF
   * - ``clk`` insertion in the model
     - 204.4 to 264.1
     - 217.9 to 278.2
     - 138.2 to 173.9
     - 148.3 to 182.5
   * - ``sys_clk`` insertion in the model
     - 55.2 to 64.8
     - 55.0 to 65.1
     - 32.6 to 39.9
     - 32.8 to 40.3
   * - ``q_data`` setup arcs
     - -61.7 to -12.3
     - -102.7 to -15.0
     - -72.2 to -45.4
     - -93.2 to -57.5
   * - ``q_data`` hold arcs
     - 106.7 to 159.9
     - 111.0 to 186.1
     - 99.3 to 125.3
     - 114.4 to 143.4
   * - ``m_axis_tdata`` clock to output, latest
     - 396.2 to 429.2
     - 374.4 to 399.9
     - 231.4 to 245.2
     - 232.3 to 245.0
   * - ``m_axis_tvalid``, ``q_ready``, ``q_redo_valid`` clock to output
     - 513.7, 521.7, 509.3
     - 522.2, 497.6, 491.5
     - 309.1, 310.5, 299.2
     - 322.0, 309.2, 300.7
   * - ``cfg_rdata`` clock to output (``sys_clk``), latest
     - 385.6 to 512.8
     - 495.6 to 509.9
     - 200.2 to 272.6
     - 242.0 to 255.1

At their latest the outputs leave earlier than in release 1.0.1, except
``m_axis_tvalid``, which leaves 8.4 ps later at SS and 12.9 ps later at FF,
and ``q_redo_valid``, which leaves 1.5 ps later at FF. The worst ``q_data``
setup arc falls by 2.7 ps at SS and 12 ps at FF, so data that meets
release 1.0.1's arcs meets the grade's. The largest hold arc grows by
26 ps at SS and 18 ps at FF, so the chip must hold ``q_data`` that much
longer after the ``clk`` edge than for release 1.0.1. The register port's
read data leaves at most 509.9 ps after the ``sys_clk`` edge at SS, 2.9 ps
earlier than release 1.0.1's latest, well inside its 2.25 ns budget of the
5 ns ``sys_clk`` period. ``make check-clocks`` on the grade's final layout
and its sign-off extraction gives 249.4 to 304.0 ps of ``clk`` insertion at
SS (skew 54.6 ps, the port registers within 11.1 ps of the mean), against
235.6 to 289.4 ps (53.8 ps) for release 1.0.1.

On the workload at 907.7 ps the grade takes 184.5 mW at SS, against 163.9
mW for release 1.0.1 at 1021 ps, with the same estimate of the SRAMs'
power. The block's own static IR drop is 1.98% on VDD (12.5 mV) and 1.83%
on VSS (11.5 mV), worst at the header memory in the west of the middle band
as before, which leaves the chip's grid 1.02% and 1.17% of the 3% per
rail (``make signoff`` at 3f8e040).

Power derivative
----------------

The power derivative ``babbler_vlc_lp`` runs the function of release 1.0.1 at 979.2 MHz with each
SRAM's clock gated by its own chip enable, which takes the block from 163.9 to about 111 mW on the
workload at SS. It is a layout of its own in release 1.0.1's outline and with its pins: the LEF and
pin table that ``make lp-views`` writes must equal ``views/babbler_vlc.lef`` and
``views/babbler_vlc_pins.rst`` byte for byte, so the pins, keep-out and supply straps above stand.
The port budgets and clocks are release 1.0.1's. Its Liberty models and chain table are in
``views_lp/`` and its GDS is ``build/babbler_vlc_lp/babbler_vlc.gds`` from ``make lp-gds``. It
carries 900 spare cells in 90 groups for metal-only changes (their kinds and placement in run record
*Floorplan at six lanes*, section Spare cells of the power derivative), and every scan input's first
buffer lies at its pin. It is release
1.3, signed off beside releases 1.0.1, 1.1 and 1.2 (run record *Releases*, section Release 1.3).

The SRAMs see the clock only on cycles with their ``ce`` asserted, in ``func`` and ``capture``. In
``shift`` the gates are open, as the lane gates are, since their test enable is ``scan_en``.

The figures below are from the views of ``make signoff`` at 3f8e040, the derivative's against those of
release 1.0.1, at the comparison's 0 ps transitions:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - 1.0.1, SS
     - derivative, SS
     - 1.0.1, FF
     - derivative, FF
   * - ``clk`` insertion in the model
     - 204.4 to 264.1
     - 215.1 to 266.3
     - 138.2 to 173.9
     - 145.0 to 176.2
   * - ``sys_clk`` insertion in the model
     - 55.2 to 64.8
     - 54.8 to 63.4
     - 32.6 to 39.9
     - 32.9 to 38.9
   * - ``q_data`` setup arcs
     - -61.7 to -12.3
     - -82.7 to -15.6
     - -72.2 to -45.4
     - -83.0 to -52.8
   * - ``q_data`` hold arcs
     - 106.7 to 159.9
     - 106.4 to 159.2
     - 99.3 to 125.3
     - 106.0 to 130.0
   * - ``m_axis_tdata`` clock to output, latest
     - 396.2 to 429.2
     - 392.5 to 421.6
     - 231.4 to 245.2
     - 229.3 to 241.7
   * - ``m_axis_tvalid``, ``q_ready``, ``q_redo_valid`` clock to output
     - 513.7, 521.7, 509.3
     - 553.8, 537.7, 530.4
     - 309.1, 310.5, 299.2
     - 323.2, 322.2, 319.0
   * - ``cfg_rdata`` clock to output (``sys_clk``), latest
     - 385.6 to 512.8
     - 352.6 to 362.1
     - 200.2 to 272.6
     - 176.5 to 182.4

The largest ``q_data`` hold arc grows by 4.7 ps at FF, so the chip must hold ``q_data`` that much
longer after the ``clk`` edge than for release 1.0.1, and falls by 0.7 ps at SS. The other arcs stay
within the release's budgets. ``make lp-check-own`` on the derivative's final layout gives 250.8 to
291.8 ps of ``clk`` insertion at SS (skew 41.0 ps, the port registers within 10.2 ps of the mean)
against 235.6 to 289.4 ps (53.8 ps) for release 1.0.1, with every SRAM clock pin behind its gate.

On the workload at 1021 ps the derivative takes 111.1 mW at SS, against 163.9 mW for release 1.0.1
with the same estimate of the SRAMs' power; 85.0 mW of it are the powers that the limits state for the
SRAMs whatever their activity. Its own static drop is 1.49% on VDD (9.36 mV) and 1.20% on VSS (7.58
mV), worst at a clock-tree buffer in the east of the middle band (x = 247 um), which leaves the chip's
grid 1.51% and 1.80% of the 3% per rail (``make signoff`` at 3f8e040).

Release 1.4
-----------

Release 1.4, ``babbler_vlc_lp_mtu``, is the power derivative of release 1.3 with ``MTU`` resetting to
1,200 bytes (0x4B0) in the register and in the core's shadow copy, so that slices cut before software
first writes ``MTU`` fit a 1,200-byte packet. It was made in metal only on release 1.3's routed layout:
every cell, filler and tap stands where release 1.3 placed it, and eight spare-cell gates, made of
twelve spare cells, sit in front of the D pins of bits 3, 6, 7 and 8 of both copies. The copy in
``u_cdc`` takes five spare cells from group ``spare_u_nal_writer_g1`` and one from
``spare_g_lane_5_g3``, and the register in ``u_regs`` five from ``spare_u_regs_g0`` and one from
``spare_u_sys_rst_sync_g0``. The ECO routes 26 nets again and gives 6 other nets a branch (the ECO's
plan in ``make signoff`` at 412a812). The outline, pins, keep-out, supply straps, clock tree and port
budgets are release 1.3's, and ``make mtu-views`` fails unless the abstract and pin table equal
``views/babbler_vlc.lef`` and ``views/babbler_vlc_pins.rst``. Its Liberty models and chain table are in
``views_lp_mtu/`` and its GDS is ``build/babbler_vlc_lp_mtu/babbler_vlc.gds`` from ``make mtu-gds``.
The ECO changes the wires of the 32 nets that its plan names and no other net's, and release 1.4 is
signed off (``make signoff`` at 412a812).

The masks of release 1.4 that differ from release 1.3's are M2 to M6 and the vias V1 to V5 (layers
20, 30, 40, 50 and 60 and 21, 25, 35, 45 and 55 of the kit's layer map). M1, M7 to M9, V6 to V8 and
every layer below M1 are release 1.3's, so a chip that holds release 1.3's masks orders ten new ones.
The comparison is made layer by layer on the two GDS files by ``make mtu-masks``, which fails on any
change below M1.

Software that relies on the reset value must note that only ``rst_n`` gives the core 1,200. After
``sys_rst_n`` alone the register reads 1,200 while the core keeps coding with the copy it holds, until
``MTU`` and ``APPLY`` are written. The sustained run of the workload at the reset value of 1,200, with
``MTU`` never written, takes 29,970 cycles for its worst 128 macroblocks against 29,989 at 1,400
(``make mtu-bench-window``). That holds for the workload's content, which closes a slice every 3.2
macroblocks. Content that closes every second macroblock, such as intra macroblocks at the 3,200-bit
limit, would pass the 32,000-cycle budget at 1,200 bytes, so software should write a larger ``MTU``
where sixteen streams of such content are coded.

For test, the four changed bits of each copy capture the reset values of 1,200 in any pattern that
asserts a reset pin in ``test_mode``, so capture patterns made for release 1.3 must be made again. The
chains, their order and their lengths are release 1.3's. The 12 spare cells taken are off the chains.

The Liberty models differ from release 1.3's by more than 0.3 ps only on the register port,
``sys_rst_n``, ``m_axis_tvalid``, ``scan_out[16]`` and, by 0.42 ps at SS, the hold arc of
``scan_in[16]`` (``flow/views/model_diff.py`` on ``views_lp`` and ``views_lp_mtu`` as committed with
``make signoff`` at 412a812). At SS the ``cfg_wdata`` setup arcs grow by up to 56 ps and the
``cfg_rdata`` and ``cfg_ack`` clock-to-output arcs by up to 33 ps, against budgets of 2.25 ns, because
of the spare gates on the ``MTU`` flops and the branches on the register port's reset net. The
``sys_rst_n`` hold arc to ``clk`` falls by 32 ps and its setup arc to ``clk`` grows by 34 ps, and
``m_axis_tvalid`` and ``scan_out[16]`` leave up to 6.0 ps and 5.0 ps later.
