Clock tree to GDS
=================

The last run (commit 856456f+) goes from the placed layout through the clock tree (``clock.rst``),
global and detailed routing, fillers and the GDS. Every stage met timing at both corners, the global
route had no overflow, and the router left no violation.

Stages
------

Setup is the worst over the slow and fast corners, mode ``func``; hold is the worst over both corners,
nearly always the fast one. Wires are estimated from the placement up to the clock tree, from the
global routes at the global route, and extracted after the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - placement
     - +35.8
     - 0
     - +12.8 (ideal clocks)
     - 
     - 
     - 91,493
     - 13,342.6
   * - clock tree
     - +38.3
     - 0
     - +5.1
     - 
     - 
     - 94,382
     - 13,683.2
   * - global route, before repair
     - +16.3
     - 0
     - -10.1
     - 0
     - 
     - 94,382
     - 13,683.2
   * - global route
     - +78.9
     - 0
     - +7.6
     - 0
     - 
     - 95,731
     - 13,858.9
   * - detailed route, fillers
     - +105.1
     - 0
     - +5.9
     - 
     - 0
     - 95,731
     - 13,858.9

With the propagated tree and the constraints read again, hold started at -27.0 ps at FF (the 5 ps
margin included), on the input ports' registers. The repair after the tree sized 23,000 cells (15,252
of them between RVT and LVT), took 847 buffers out and put 483 in, and added 2,537 hold buffers. On
the global routes it sized 3,377 cells (1,743 between thresholds), added 3 buffers for slew and 1,346
hold buffers: 3,883 hold buffers in all, 326.5 um2 or 2.4% of the cell area. That repair moved the
worst setup slack from +16.3 to +78.9 ps; the run before the change of the grid below gained only
+24.7 to +30.0 ps there and routed at +45.1 ps, with the same placement and tree.

Global route
------------

Signals use M2 to M7, the clock tree M4 to M7 and its trunk M6 and M7; M1 is left to the cells' pins,
and M8 and M9 carry the supply mesh alone. Capacity is cut by 25% on every layer. The router reports
11 gcell edges over that reduced capacity, all with free tracks, and no overflow; they lie at the
slice-buffer row's north-west corner (x 196 to 202 um, y 121 to 124 um), in lane 0's channel near the
north edge (x 51 to 56 um, y 184 to 186 um) and at a few single places::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

The stage stops before the detailed route if the global route overflows or the setup slack is under
-20 ps.

Detailed route
--------------

The router (6 threads, 22 s) went from 8,045 violations through 1,396, 383, 117, 59 and 4 to none.
Antennas: the kit's technology LEF has no antenna rules and no diode cell, so ``check_antennas`` finds
nothing and there is nothing to repair; the check stays in the flow. Fillers of both thresholds fill
every row, and the wiring check finds no fault. The netlist leaves the fillers out.

``scan_en`` reaches its 16,482 pins (the scan flops and the twelve clock gates) through a tree of 719
buffers in 15 levels, with at most 97 loads on a net, built by the repair at placement; sign-off's
electrical check finds no slew, load or fanout over its limit on it.

Per layer, from sign-off: M2 133,178 um, M3 201,894, M4 196,007, M5 131,121, M6 176,472, M7 56,673;
895,345 um in all and 1,055,947 vias; none on M1, M8 or M9.

Sign-off on the routed DEF
--------------------------

``signoff run ... --only slack,electrical,clocks,placement,routing,antenna,grid,macros`` on the routed
DEF passed every check it ran (antenna not applicable), in 51 minutes on a shared machine:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +53.5 / +236.1 / +294.4 ps (shift mode +323.7 ps at SS)
   * - hold slack, SS / TT / FF
     - +32.9 / +17.7 / +8.9 ps
   * - clock latency (mean, SS), skew, slew at the registers
     - 257.7 ps, 51.6 ps, 26.0 ps
   * - port registers against the mean arrival
     - 24.6 ps (limit 30)
   * - router violations
     - 0
   * - utilisation
     - 57.0%

The worst setup path at SS runs inside lane 4, ``element_first`` to ``u_pack.queue_count[2]``; the worst
hold path at FF runs from ``cfg_wdata[23]`` into ``u_regs.height_mbs[7]``.

The project's own clock check (``make check-clocks``) on the extracted routed layout: ``clk`` insertion
237.9 to 302.6 ps with the SRAMs, skew 64.8 ps (limit 80), the 454 port registers within 7.1 ps of the
mean; ``sys_clk`` 79.6 to 86.2 ps. It passes.

Equivalence
-----------

The routed netlist (clock tree, repairs and hold buffers in, fillers out) is equal to the RTL: ``make
equivalence EQUIVALENCE_STAGE=routed``, 44 s, exit 0, with ``scan_en`` held at 0 and the 21 SRAMs
compared at their pins.

Supply grid stacks
------------------

The kit's DRC deck, run by sign-off on the first routed GDS (45 of its 143 windows before it was
stopped), marked the stacked vias from the M5 straps to the M8 mesh: each stack was as tall as the
1.6 um M8 strap, which left M6 pads 1.54 um tall against the deck's 0.64 um (M6.W.2, 109 markers) and
V7 cuts at the strap's edge without their M7 enclosure (V7.M7.EN.1, 30). The stacks now keep to six
rows of cuts (``stack_rows``, ``-max_rows`` in ``pdn.tcl``), whose M6 pads are 0.44 um tall. The deck,
run on clips of the new GDS at three of the marked places, finds neither rule there any more. The M8
and M9 mesh, the M5 straps and their pitch are unchanged; the IR drop with fewer cuts in each stack is
not checked yet.

The same windows held markers of other rules that stock blocks do not break, all few and small: M4.W.5
(66, M4 stubs 40 nm long in the lane channels), GCUT.AUX.1 (63, at the left edge of scan flops, not
seen with the same cells side by side in a test layout), V1.M2.EN.2 (11), M2.A.1 (10), M3.A.1 (5),
M5.W.5 (4), M3.W.1 (3), M2.S.2 (1) and M2.S.6 (1). Their causes are not found yet.

GDS
---

KLayout streams the routed DEF with the platform's layer map and LEFs and puts in the cells' own
layouts from the kit's LVT and RVT GDS files: 183 MB, top cell ``babbler_vlc``. The three SRAM masters
have no layout in the kit and stay as their LEF abstracts.

Times
-----

From a clean build directory, ``make gds`` with 6 threads took 5 min 22 s: synthesis 24 s, floorplan
5 s, placement 32 s, clock tree and repair 62 s, global route and repair 26 s, detailed route, fillers
and extraction 40 s, GDS 111 s, picture 16 s. A second clean build gave the same figures.

Not checked
-----------

The kit's DRC deck and LVS on the GDS, power and IR drop, and the scan chains on the routed netlist. Sign-off's ``sdc``, ``constrained``, ``exceptions`` and
``parasitics`` checks were not in this run.
