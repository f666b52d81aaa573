Clock tree to GDS
=================

The last run (commit 856456f+) goes from the placed layout through the clock tree (``clock.rst``),
global and detailed routing, fillers and the GDS. Every stage met timing at both corners, the global
route had no overflow, and the router left no violation.

Stages
------

Setup is the worst over the slow and fast corners, mode ``func``; hold is the worst over both corners,
nearly always the fast one. Wires are estimated from the placement up to the clock tree, from the
global routes at the global route, and extracted after the detailed route. Slack on paths into and
out of the SRAMs is an estimate at every stage: it rests on their one typical Liberty view, which the
constraints take at 0.90 early and 1.10 late on delays and at 1.10 on setup checks.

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
north edge (x 51 to 56 um, y 184 to 186 um) and at a few single places (the router's line is in
``tools/README.rst``).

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

Sign-off on the routed DEF
--------------------------

``signoff run ... --only slack,electrical,clocks,placement,routing,grid,macros,lvs`` on the routed DEF
and GDS passed every check it ran, in 52 minutes on a shared machine. The same run without ``lvs``, on
the layout before the change of the grid below, passed too:

.. list-table::
   :header-rows: 1

   * - figure
     - last run
     - before the grid change
   * - setup slack, SS / TT / FF (estimates on SRAM paths)
     - +114.7 / +250.4 / +305.3 ps
     - +53.5 / +236.1 / +294.4 ps
   * - setup slack in shift mode, SS (estimate on SRAM paths)
     - +338.7 ps
     - +323.7 ps
   * - hold slack, SS / TT / FF (estimates on SRAM paths)
     - +32.8 / +17.5 / +8.7 ps
     - +32.9 / +17.7 / +8.9 ps
   * - clock latency (mean, SS), skew, slew at the registers
     - 257.9 ps, 52.6 ps, 26.1 ps
     - 257.7 ps, 51.6 ps, 26.0 ps
   * - port registers against the mean arrival (sign-off's limit 51.05)
     - 26.3 ps
     - 24.6 ps
   * - router violations
     - 0
     - 0
   * - wire, vias
     - 894,587 um, 1,064,470
     - 895,345 um, 1,055,947
   * - utilisation
     - 57.1%
     - 57.0%

Per layer in the last run: M2 132,336 um, M3 198,622, M4 190,549, M5 129,190, M6 183,113, M7 60,777;
none on M1, M8 or M9. LVS traced the GDS's metal and vias to every pin, the SRAMs as black boxes.

The worst setup path at SS runs in the NAL writer, ``mark_ep[0]`` to ``expand_count[3]``; the worst hold
path at FF runs from ``cfg_wdata[23]`` into ``u_regs.height_mbs[7]``. Sign-off's port registers
include the scan chain ends, and their 26.3 ps stands against 5% of the period, 51.05 ps (run record
*Clock tree*, section Port registers against the mean arrival); the ``q_`` and ``m_axis_`` registers alone lie within 7.1 ps of
the mean.

The project's own clock check (``make check-clocks``) on the extracted routed layout: ``clk`` insertion
238.4 to 303.7 ps with the SRAMs, skew 65.3 ps (limit 80), the 454 port registers within 8.1 ps of the
mean; ``sys_clk`` 79.5 to 86.2 ps. It passes (the sign-off figures above take the registers alone and
measure skew between registers joined by a path).

Equivalence
-----------

The routed netlist (clock tree, repairs and hold buffers in, fillers out) is equal to the RTL: ``make
equivalence EQUIVALENCE_STAGE=routed``, 44 s, exit 0, with ``scan_en`` held at 0 and the 21 SRAMs
compared at their pins, on both routed layouts.

Supply grid stacks
------------------

A whole sign-off run on the first routed GDS judged 311 markers of the kit's DRC deck, in two rules,
all at the stacked vias from the M5 straps to the M8 mesh: each stack was as tall as the 1.6 um M8
strap, which left M6 pads 1.54 um tall against the deck's 0.64 um (M6.W.2, 268 markers) and V7 cuts at
the strap's edge without their M7 enclosure (V7.M7.EN.1, 43). The stacks now keep to six rows of cuts
(``stack_rows``, ``-max_rows`` in ``pdn.tcl``), whose M6 pads are 0.44 um tall. The deck, run on clips
of the new GDS at three of the marked places, finds neither rule there any more, and sign-off's
``drc`` on the new GDS judges no marker (``drc_violations`` 0) in its 143 of the die's 714 windows, in
44 minutes; 59,824 markers lie in 13 rules that stock blocks break too (most at the supply grid's via
arrays, V4.M5.AUX.2, V5.M6.AUX.2 and V2.M3.AUX.2). The M8 and M9 mesh, the M5 straps and their pitch
are unchanged; the IR drop with fewer cuts in each stack is not checked yet.

GDS
---

KLayout streams the routed DEF with the platform's layer map and LEFs and puts in the cells' own
layouts from the kit's LVT and RVT GDS files: 184 MB, top cell ``babbler_vlc``. The three SRAM masters
have no layout in the kit and stay as their LEF abstracts, so the SRAMs in the GDS are an estimate:
their pins and obstructions only.

Times
-----

From a clean build directory, before the grid change, ``make gds`` with 6 threads took 5 min 22 s:
synthesis 24 s, floorplan 5 s, placement 32 s, clock tree and repair 62 s, global route and repair
26 s, detailed route, fillers and extraction 40 s, GDS 111 s, picture 16 s. A second clean build
gave the same figures. After the grid change the stages from the floorplan on took 5 min 3 s, and a
fresh clone of commit d33ca66 built the GDS with ``make gds`` alone in 4 min 56 s, to the same
figures.

Not checked
-----------

The DRC deck on the 571 windows that sign-off did not draw, power and IR drop, and the scan chains on
the routed netlist. Sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``parasitics`` checks were
not in these runs.
