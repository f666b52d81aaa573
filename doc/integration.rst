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
arc of about 4 ns there and must reach the pin within about 900 ps of a
``sys_clk`` edge. A chip that declares ``clk`` and ``sys_clk``
asynchronous does not time the arc of ``sys_rst_n`` to ``clk`` and must
bound that path itself. At a 40 ps transition on the data pins, the setup
arcs of nine ``scan_in`` pins are optimistic by up to 3.8 ps, which the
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
     - 212.9 to 286.0
     - 168.3 to 221.1
     - 143.6 to 185.8
   * - ``sys_clk``
     - 55.0 to 67.2
     - 41.0 to 50.2
     - 33.3 to 40.8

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
     - 256.2
     - 312.4
     - 275.8
   * - ``clk``, FF
     - 167.0
     - 200.5
     - 180.5
   * - ``sys_clk``, SS (292 registers)
     - 81.2
     - 88.3
     - 84.1
   * - ``sys_clk``, FF
     - 44.8
     - 50.3
     - 47.3

Sign-off's own mean arrival at the registers, which the port budgets count
from, is 263.1 ps at SS, 206.3 ps at TT and 174.7 ps at FF for ``clk``, and
77.0, 55.4 and 43.8 ps for ``sys_clk`` (final whole sign-off, with the
driving cell and without derates). The SRAM clock pins come 13 to 29 ps
before the registers' median (run record *Clock tree*).

The port budgets of the ``q_`` and ``m_axis_`` ports count from the mean
arrival at the registers (*BABBLER-VLC specification*, section Timing
budget). A neighbour whose own registers see a different arrival moves
these budgets by the difference. The registers at those ports lie within
8.4 ps of the mean at SS (``make check-clocks`` on the final layout).

Power
-----

The block's supply pins are the 15 VDD and 15 VSS straps on M9. The static
IR-drop limit of 3% per rail at SS (18.9 mV of 0.63 V) is for the block and
the chip together. Sign-off takes the block's own drop with ideal supplies
at those pins, at the power of the workload test (final whole sign-off):

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop
     - left to the chip's grid
   * - VDD
     - 1.76%, 11.1 mV
     - 1.24%, 7.8 mV
   * - VSS
     - 1.62%, 10.2 mV
     - 1.38%, 8.7 mV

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
cell, the FF model asks for a hold time at ``scan_in[0]`` that the block
meets only with the flow's ``BUFx4`` in front (run record *Hand-off
views*), so the chip's scan driver and wire must give that much delay.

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
comparison's 0 ps transitions the figures moved by at most 0.19 ps
(``make views-nonref-diff``, which lists each one, in ``make signoff`` on a
clean clone of 6987fb3):

.. list-table::
   :header-rows: 1

   * - corner
     - figures
     - moved by 0.05 ps or more
     - largest moves
   * - SS
     - 1,034
     - 49
     - ``scan_out[6]`` +0.19 ps, ``q_redo_valid`` and ``q_ready`` late
       +0.15 ps, ``scan_in[7]`` hold +0.14 ps and setup -0.12 ps
   * - TT
     - 1,034
     - 46
     - ``scan_out[6]`` +0.14 ps, ``q_ready`` and ``q_redo_valid`` late
       +0.11 ps
   * - FF
     - 1,034
     - 12
     - ``q_ready`` and ``q_redo_valid`` late +0.11 ps, ``scan_in[7]`` hold
       +0.07 ps

A chip that places release 1.1 takes its models from ``views_nonref/``.
For test, the new register
``u_header.info_non_ref`` is on chain 8, which now holds 1,012 flops and is
still inverting, so the chains hold 16,471 flops. The pattern generator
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

The figures below are from the grade's third run at 5dcef90 (run record
*Speed grade babbler_vlc_fast*), its views against those of release 1.0.1,
at the comparison's 0 ps transitions:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - 1.0.1, SS
     - grade, SS
     - 1.0.1, FF
     - grade, FF
   * - ``clk`` insertion in the model
     - 212.9 to 286.0
     - 215.0 to 289.6
     - 143.6 to 185.8
     - 146.4 to 185.7
   * - ``sys_clk`` insertion in the model
     - 55.0 to 67.2
     - 54.3 to 62.4
     - 33.3 to 40.8
     - 32.7 to 38.2
   * - ``q_data`` setup arcs
     - -57.7 to -16.4
     - -81.0 to -15.6
     - -69.9 to -52.4
     - -81.1 to -53.8
   * - ``q_data`` hold arcs
     - 105.9 to 139.3
     - 106.5 to 161.2
     - 105.3 to 121.8
     - 104.5 to 132.7
   * - ``m_axis_tdata`` clock to output, latest
     - 399.3 to 433.9
     - 355.0 to 399.8
     - 235.8 to 250.0
     - 221.5 to 237.6
   * - ``m_axis_tvalid``, ``q_ready``, ``q_redo_valid`` clock to output
     - 554.8, 544.7, 516.4
     - 470.6, 487.4, 491.8
     - 334.4, 330.3, 316.2
     - 296.1, 303.3, 297.2
   * - ``cfg_rdata`` clock to output (``sys_clk``), latest
     - 393.4 to 481.8
     - 513.4 to 546.5
     - 194.1 to 232.4
     - 256.1 to 273.2

The stream outputs come earlier. The ``q_data`` setup arcs fall, so the
data may arrive up to 23 ps later at SS, and the hold arcs grow by up to
22 ps at SS and 11 ps at FF, so the chip must hold ``q_data`` that much
longer after the ``clk`` edge than for release 1.0.1. The register port's
read data leaves at most 546.5 ps after the ``sys_clk`` edge at SS, 65 ps
later than release 1.0.1's latest, well inside its 2.25 ns budget of the
5 ns ``sys_clk`` period. ``make check-clocks`` on the grade's final layout and its sign-off
extraction gives 245.8 to 315.9 ps of ``clk`` insertion at SS (skew 70.2
ps, the port registers within 6.5 ps of the mean), against 244.6 to 312.4
ps (67.8 ps) for release 1.0.1.

On the workload at 907.7 ps the grade takes 184.8 mW at SS, against 163.9
mW for release 1.0.1 at 1021 ps, with the same estimate of the SRAMs'
power. The block's own static IR drop is 1.98% on VDD (12.5 mV) and 1.83%
on VSS (11.5 mV), worst at the header memory in the west of the middle band
as before, which leaves the chip's grid 1.02% and 1.17% of the 3% per
rail (whole sign-off of the grade's layout at 5dcef90).

Power derivative
----------------

The power derivative ``babbler_vlc_lp`` runs the function of release 1.0.1 at 979.2 MHz with each
SRAM's clock gated by its own chip enable, which takes the block from 163.9 to about 111 mW on the
workload at SS. It is a layout of its own in release 1.0.1's outline and with its pins: the LEF and
pin table that ``make lp-views`` writes must equal ``views/babbler_vlc.lef`` and
``views/babbler_vlc_pins.rst`` byte for byte, so the pins, keep-out and supply straps above stand.
The port budgets and clocks are release 1.0.1's. Its Liberty models and chain table are in
``views_lp/`` and its GDS is ``build/babbler_vlc_lp/babbler_vlc.gds`` from ``make lp-gds``. It
carries 900 spare cells for metal-only changes (run record *Floorplan at six lanes*, section Spare
cells of the power derivative), and every scan input's first buffer lies at its pin. It is release
1.3, signed off beside releases 1.0.1, 1.1 and 1.2 (run record *Releases*, section Release 1.3).

The SRAMs see the clock only on cycles with their ``ce`` asserted, in ``func`` and ``capture``. In
``shift`` the gates are open, as the lane gates are, since their test enable is ``scan_en``.

The figures below are from the derivative's second layout at 594ee88 (run record *Power derivative
babbler_vlc_lp*), its views against those of release 1.0.1, at the comparison's 0 ps transitions:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - 1.0.1, SS
     - derivative, SS
     - 1.0.1, FF
     - derivative, FF
   * - ``clk`` insertion in the model
     - 212.9 to 286.0
     - 216.0 to 286.8
     - 143.6 to 185.8
     - 144.5 to 192.8
   * - ``sys_clk`` insertion in the model
     - 55.0 to 67.2
     - 55.6 to 65.2
     - 33.3 to 40.8
     - 33.4 to 40.1
   * - ``q_data`` setup arcs
     - -57.7 to -16.4
     - -99.3 to -29.4
     - -69.9 to -52.4
     - -86.9 to -54.3
   * - ``q_data`` hold arcs
     - 105.9 to 139.3
     - 113.1 to 175.9
     - 105.3 to 121.8
     - 106.5 to 136.7
   * - ``m_axis_tdata`` clock to output, latest
     - 399.3 to 433.9
     - 394.8 to 419.3
     - 235.8 to 250.0
     - 231.4 to 242.7
   * - ``m_axis_tvalid``, ``q_ready``, ``q_redo_valid`` clock to output
     - 554.8, 544.7, 516.4
     - 512.6, 536.6, 534.8
     - 334.4, 330.3, 316.2
     - 303.5, 314.6, 312.6
   * - ``cfg_rdata`` clock to output (``sys_clk``), latest
     - 393.4 to 481.8
     - 372.2 to 476.8
     - 194.1 to 232.4
     - 186.5 to 242.6

The ``q_data`` hold arcs grow by up to 37 ps at SS and 15 ps at FF, so the chip must hold ``q_data``
that much longer after the ``clk`` edge than for release 1.0.1. The other arcs stay within the
release's budgets. ``make lp-check-own`` on the derivative's final layout gives 251.5 to 313.3 ps of
``clk`` insertion at SS (skew 61.9 ps, the port registers within 8.0 ps of the mean) against 244.6 to
312.4 ps (67.8 ps) for release 1.0.1, with every SRAM clock pin behind its gate.

On the workload at 1021 ps the derivative takes 111.1 mW at SS (its release run at e25533e on the
layout of the second run), against 163.9 mW for release 1.0.1 with the same estimate of the SRAMs'
power; 85.0 mW of it are the powers that the limits state for the SRAMs whatever their activity. Its
own static drop is 1.35% on VDD (8.5 mV) and 1.04% on VSS (6.55 mV), worst at the east clock tap,
which leaves the chip's grid 1.65% and 1.96% of the 3% per rail.

Release 1.4
-----------

Release 1.4, ``babbler_vlc_lp_mtu``, is the power derivative of release 1.3 with ``MTU`` resetting to
1,200 bytes (0x4B0) in the register and in the core's shadow copy, so that slices cut before software
first writes ``MTU`` fit a 1,200-byte packet. It was made in metal only on release 1.3's routed layout:
every cell, filler and tap stands where release 1.3 placed it, and eight spare-cell gates (thirteen
spare cells) now sit in front of the D pins of bits 3, 6, 7 and 8 of both copies (run record *Release
1.4 babbler_vlc_lp_mtu*). The outline, pins, keep-out, supply straps, clock tree and port budgets are
release 1.3's, and ``make mtu-views`` fails unless the abstract and pin table equal
``views/babbler_vlc.lef`` and ``views/babbler_vlc_pins.rst``. Its Liberty models and chain table are in
``views_lp_mtu/`` and its GDS is ``build/babbler_vlc_lp_mtu/babbler_vlc.gds`` from ``make mtu-gds``.

The masks of release 1.4 that differ from release 1.3's are M2, M3 and M4 and the vias V1, V2, V3 and V4
(layers 20, 30 and 40 and 21, 25, 35 and 45 of the kit's layer map). M1, M5 to M9, V5 to V8 and every
layer below M1 are release 1.3's, so a chip that holds release 1.3's masks orders seven new ones. The
comparison is made layer by layer on the two GDS files by ``make mtu-masks``, which fails on any change
below M1.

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
chains, their order and their lengths are release 1.3's. The 13 spare cells taken are off the chains.

The Liberty models differ from release 1.3's on the register port, ``sys_rst_n`` and two scan outputs
(``flow/views/model_diff.py`` on ``views_lp`` and ``views_lp_mtu``). At SS the ``cfg_wdata`` setup arcs
grow by up to 35 ps and the ``cfg_rdata`` and ``cfg_ack`` clock-to-output arcs by up to 28 ps, against
budgets of 2.25 ns, because of the spare gates on the ``MTU`` flops and the branches on the register
port's reset net. The ``sys_rst_n`` hold arc to ``clk`` falls by 21 ps, and ``scan_out[3]`` and
``scan_out[16]`` leave up to 3.1 ps later.
