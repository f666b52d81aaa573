Power derivative babbler_vlc_lp
===============================

The power derivative runs the function of release 1.0.1 at 979.2 MHz in its outline and with its pins,
and must take at most 120 mW at SS on the sign-off workload (``test=workload``, 139.1 us of ``clk`` at
1,021 ps) against the 163.9 mW of release 1.0.1. Its limits are ``signoff/babbler_vlc_lp.limits.toml``,
those of the block with that goal added. ``make lp-gds`` runs the block's flow into
``build/babbler_vlc_lp`` on the file list ``design_lp.json``, with the settings of
``flow/babbler_vlc_lp/settings.tcl`` over the block's and four threads.

Where release 1.0.1 spends its power
------------------------------------

The tables come from the power check of release 1.0.1 in ``make signoff`` at 7601458 (its
``power/instances.tsv`` and ``activity/activity.tcl``), sorted by ``flow/lib/power_breakdown.py``. The
stated SRAM powers are the limits' ``[power] macro_mw``, which the check adds to each SRAM whatever its
activity.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share
   * - SRAM clock pins, typical view
     - 55.40
     - 33.8%
   * - SRAM stated power
     - 85.00
     - 51.8%
   * - SRAM leakage
     - 2.71
     - 1.7%
   * - registers
     - 12.43
     - 7.6%
   * - clock tree (buffers and the 12 lane capture gates)
     - 5.87
     - 3.6%
   * - combinational logic
     - 2.21
     - 1.3%
   * - hold buffers
     - 0.09
     - 0.1%
   * - standard-cell leakage
     - 0.25
     - 0.2%
   * - block
     - 163.95
     - 100%

.. list-table::
   :header-rows: 1

   * - unit
     - standard cells (mW)
     - SRAMs (mW)
   * - lanes and coefficient banks
     - 5.35
     - 93.20
   * - slice buffer
     -
     - 23.08
   * - context memories
     -
     - 17.29
   * - header records
     -
     - 9.53
   * - ingress
     - 3.08
     -
   * - header
     - 1.80
     -
   * - NAL writer
     - 0.83
     -
   * - packer
     - 0.73
     -
   * - macroblock control
     - 0.43
     -
   * - slice header, clock crossing, register port
     - 0.28
     -
   * - clock tree, port and repair buffers of the flow
     - 8.35
     -

The typical view gives each SRAM clock pin 1.345 pJ on each edge, read, write or idle, so 55.2 of the
55.40 mW are paid on every cycle by memories that are mostly idle. ``make bench-access`` counts the
cycles with each memory's ``ce`` high over the workload run (136,276 cycles of ``clk`` after reset);
the activity of the power check gives the same shares.

.. list-table::
   :header-rows: 1

   * - memories
     - count
     - cycles with ``ce``
     - share
   * - coefficient banks (``fakeram7_64x256``)
     - 12
     - 3,420 to 4,405 each
     - 2.5 to 3.2%
   * - context memories (``fakeram_256x64``)
     - 3
     - 2,314 each
     - 1.7%
   * - slice buffer (``fakeram_256x64``)
     - 4
     - 17,062 to 17,087 each
     - 12.5%
   * - header records (``fakeram7_128x64``)
     - 2
     - 3,612 and 3,688
     - 2.7%
   * - all
     - 21
     - 128,424 of 2,861,796
     - 4.49%

Plan
----

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving
     - use
   * - The clock of each SRAM gated by its ``ce`` through the project's clock-gate wrapper, in memory
       wrappers of the derivative's own, the gate beside its SRAM in place of the buffer that release
       1.0.1 puts there
     - 55.40 mW x (1 - 0.0449) = 52.9 mW, less about 0.03 mW for the 21 gates, so about 111 mW
     - first
   * - Register clock gating of idle register groups
     - a few mW of the 12.43 mW of registers
     - only if the first lever leaves the goal missed, since it changes the units' RTL
   * - Clock tree power (trunk, buffer sizes)
     - under 2 mW of the 5.87 mW
     - only if the first lever leaves the goal missed

The design review of the plan (*BABBLER-VLC design review*, section Power derivative) changed it in two
places before the RTL: the gates take their test enable on ``scan_en`` like the lane gates (D5), and
the tree stage stops when an SRAM clock pin has no gate of its own (D8). Case D3 was left to the first
layout, which showed it.

First layout, the wrapper's gate at the pin
-------------------------------------------

``make lp-eco`` on 035181d with uncommitted files: a draft of the derivative's wrappers with the
gates' test enables tied low, made before the design review came back and before the tables above
were committed, and the tree stage hanging each SRAM's gate, the kit's ICGx2 of
``vlc_clock_gate``, on the SRAM branch beside its pin in place of the BUFx12f of release 1.0.1. The
ICGx2 drives the 25 fF clock pin in about 80 ps against about 20 ps for the buffer, so the SRAM pins
came late and the fakeram input hold (about 50 ps) took the difference from hold repair. From the tree
stage's report at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (``make signoff`` at 7601458)
     - ICGx2 at the pin
     - ICGx8DC at the pin
   * - register clock arrival, median
     - 265.9 ps
     - 256.1 ps
     - 259.1 ps
   * - SRAM clock pins
     - 237.3 to 253.3 ps
     - 281.3 to 302.7 ps
     - 243.9 to 267.5 ps
   * - hold cells added at the tree stage
     - 2,891
     - 6,631
     - 5,929

The tree stage now swaps each SRAM's gate to ICGx8DC as it places it (``sram_gate_cell``), the same
latch and gate with a driver that takes the pin in about 30 ps. The SRAM pins come back to within 15
ps before and 8 ps after the register median. Hold repair still adds about twice the cells of release
1.0.1, because the SRAM pins lost most of their lead, but ends at 4.04% of the cell area.

Second layout
-------------

``make lp-gds lp-views-update lp-picture`` at 594ee88 with four threads: synthesis 972b3c7f…,
``final.def`` 0c599eda…, ``final.v`` 98228492…, GDS 0e63ee4c… (first eight hex digits of SHA-256).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - derivative
   * - cells after synthesis
     - 83,052
     - 82,836
   * - global route, setup WNS at SS and hold WNS at FF (flow's timer)
     - +30.2 ps, +7.3 ps
     - +37.9 ps, +8.6 ps
   * - routed, setup and hold (flow's timer)
     - +48.0 ps, +8.1 ps
     - +52.3 ps, +4.3 ps
   * - cells placed, after the ECO
     - 96,079
     - 98,509 (900 spares and 180 tie cells among them)
   * - ``clk`` insertion and skew (``make lp-check-own``)
     - 244.6 to 312.4 ps, 67.8 ps
     - 251.5 to 313.3 ps, 61.9 ps
   * - port registers around the mean arrival
     - 8.4 ps
     - 8.0 ps
   * - hold buffers
     - 2.56% of the cell area
     - 4.04%
   * - scan, reset from X
     - pass
     - pass (17 chains, 16,408 registers capture)

Global route left 35 local congestion markers against 7 for release 1.0.1, 11 of them within 5 um of
a spare cell, and detailed routing ended with no violation. The derivative's own checks, its
floorplan check and ``make lp-check-spares`` passed on this layout,
and the abstract and pin table that ``make lp-views`` wrote equal release 1.0.1's byte for byte.

The place and tree stages now hold the derivative's steps behind its settings. Release 1.0.1's
synthesis and floorplan, placed and treed again with these scripts and eight threads, gave
``placed.def`` d8f43630…, ``placed.v`` 957fe31e…, ``cts.def`` 6fc19cc8… and ``cts.v`` 4b648181…,
the files of its release build byte for byte, and ``make signoff`` at 885d455 kept every earlier
release's final checksums (run record *Releases*, section Release 1.3).

Power
-----

``signoff run signoff/babbler_vlc_lp.toml --only power -j 4`` on the second layout gives **111.09 mW**
against 163.95 mW for release 1.0.1, by the same breakdown:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0.1 (mW)
     - derivative (mW)
     - saving (mW)
   * - SRAM clock pins, typical view
     - 55.40
     - 2.55
     - 52.85
   * - SRAM stated power
     - 85.00
     - 85.00
     - 0
   * - SRAM leakage
     - 2.71
     - 2.71
     - 0
   * - registers
     - 12.43
     - 12.59
     - -0.16
   * - clock tree (with the 21 SRAM gates, 0.04 mW)
     - 5.87
     - 5.64
     - 0.23
   * - combinational logic
     - 2.21
     - 2.20
     - 0.01
   * - hold buffers
     - 0.09
     - 0.12
     - -0.03
   * - standard-cell leakage
     - 0.25
     - 0.27
     - -0.02
   * - block
     - 163.95
     - 111.09
     - 52.86

The first lever saved 52.85 mW against the 52.9 mW expected, so the other two levers were not used.
The SRAM clock pins toggle on 1.7% (context memories) to 12.5% (slice buffer) of the cycles in the
check's activity, the shares of their ``ce``, and its list of pins without annotated activity is
empty (design review D7). The registers gain the 180 spare flops.

Scan inputs and the models at 40 ps
-----------------------------------

In release 1.0.1 the first buffer of each ``scan_in`` pin lies up to 100 um from its pin (24.1 fF of
wire at ``scan_in[2]``), so the block's delay from the pin grows with the transition there while the
models' tables leave that growth out, and nine setup arcs of ``scan_in`` are up to 3.8 ps optimistic at
a 40 ps data transition (*Hand-off views*, section Open). The derivative's tree stage moves each of
these buffers to its pin and fixes it there (``pinned_port_buffers``). ``make views`` on the second
layout with ``VIEWS_TRANSITIONS="0 0 40 0 0 40 40 40"`` into ``build/views_lp_t40`` then compared
4,132 figures at each corner and passed at SS, TT and FF. The scan inputs' setup margins lie within
-0.05 to 0.00 ps, the models' rounding, at every corner:

.. code-block:: text

   compare ss: PASS, 4132 figures at 0/0, 0/40, 40/0, 40/40 ps, setup -0.05 (scan_in[13]), hold -0.00 (q_data[0]), late +0.11 (cfg_rdata[4]), early -0.00 (cfg_rdata[2]), 0 failed
   compare tt: PASS, 4132 figures at 0/0, 0/40, 40/0, 40/40 ps, setup -0.05 (scan_in[10]), hold -0.01 (q_data[190]), late -0.00 (cfg_rdata[4]), early -0.00 (cfg_rdata[23]), 0 failed
   compare ff: PASS, 4132 figures at 0/0, 0/40, 40/0, 40/40 ps, setup -0.05 (scan_in[10]), hold -0.01 (q_data[245]), late +0.01 (cfg_rdata[11]), early +0.00 (cfg_rdata[29]), 0 failed

Nothing stays optimistic in the derivative's models at these transitions. Releases 1.0.1, 1.1 and 1.2
keep their layouts, so their row in the pending list stays open. The block's own hold in the FF views
session is +2.5 ps (+4.9 ps for release 1.0.1).

Whole sign-off of the second layout
-----------------------------------

``taskset -c 0-7 signoff run signoff/babbler_vlc_lp.toml -j 8`` on the second layout at efac3f6 (00:17
to 00:55 beside other runs) passed 29 checks and failed ``record`` alone, since ``runs/signoff.csv``
had no rows of the derivative before a run with ``--record``. ``make lp-equivalence
EQUIVALENCE_STAGE=final`` proved the final netlist equal to the derivative's RTL (24 s, the
21 SRAMs as boxes, ``scan_en`` at 0).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func``
     - +62.3 ps
     - +236.1 ps
     - +316.8 ps
   * - hold slack, every mode
     - +30.7 ps
     - +17.8 ps
     - +4.6 ps
   * - setup slack, ``shift``, ``capture``
     - +256.4, +368.9 ps
     - +432.6, +486.6 ps
     - +527.9, +548.5 ps

Power was 111.09 mW, the static drop 1.35% on VDD (8.5 mV) and 1.04% on VSS (6.55 mV), both worst at
the east clock tap, against 1.76% and 1.62% at the header memories for release 1.0.1, since the SRAMs now
draw 90.3 mW in all against 143.1 mW. Lines and branches were covered at 99.4% and 98.9%. The mutants were
caught at 93.3% (28 of 30) and 95% in control logic (19 of 20); survivor 20, the test enable of one
bank's gate stuck at 1, is the kind that ``make lp-gate-check`` catches (*BABBLER-VLC testbench*,
section Mutant survivors).

Release
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 885d455 built the derivative's
layout again with the checksums of the second layout and signed it off beside releases 1.0.1, 1.1
and 1.2, each with SIGNOFF PASS and its own checks passed, at 111.1 mW. The release run on that build
followed. Commands, verdicts and checksums are in run record *Releases*, section Release 1.3.
