Sign-off
========

First whole sign-off
--------------------

The whole sign-off ran first on the routed layout and the GDS that ``make gds``
built from commit 9376bc1 (``signoff run signoff/babbler_vlc.toml -j 4``, about
90 minutes, most of it in DRC). The layout, timing and deck checks read that
layout. The testbench, however, was being extended in the work tree while the
run went on, and a run that needs a new test case was already listed without
its files, so the checks that run the testbench failed on a missing file and
say nothing about the design. They were run again on the committed testbench
(see the last section).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures or cause
   * - lock, design, size, placement, macros, grid
     - pass
     -
   * - equiv, rtl
     - pass
     - the routed netlist equals the synthesized one and the RTL
   * - crossings
     - pass
     - two handshakes, their qualified data and both reset pins
   * - slack, corners, parasitics
     - pass
     - setup and hold in ``func`` and ``shift``, SS and FF, extracted;
       estimates on paths into and out of the SRAMs
   * - clocks, electrical
     - pass
     -
   * - sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - static drop 2.08% on VDD, 1.87% on VSS (limit 3%), estimates
   * - routing
     - pass
     - no marker, open or short; signals on M1 to M7
   * - lvs
     - pass
     - the SRAMs as black boxes
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - structure
     - fail
     - 13 unread inputs: ``cfg_addr[1:0]`` and write-data bits that no
       register uses; listed under ``[[allow]]`` since, with their reason
   * - bench, coverage, gatesim, mutants
     - fail (run error)
     - ``tests/cases/boundary/config.txt`` missing in the work tree; gate
       simulation passed every other run on both netlists from three
       random starts and from all ones
   * - drc
     - fail
     - 311 markers in two rules that stock blocks do not break: 268 of
       M6.W.2 and 43 of V7.M7.EN.1, all at supply via stacks; 65,427
       markers in 13 rules that stock blocks break too are not judged
   * - record
     - fail
     - no ``runs/signoff.csv`` yet

Figures: setup slack +53.5 ps (SS, ``func``), hold slack +8.9 ps (FF),
clock latency 257.7 ps and skew 51.6 ps at SS, power 164.0 mW of which 143.1
mW in the macros (estimates), IR drop 2.08% (13.1 mV, estimate), 95,829
placed cells, 13,826 um2 of cells, utilization 57.0% after routing, die
332.64 x 209.52 um.

The SRAMs have abstract views only: a LEF with pins and obstructions, and
one typical Liberty view that the constraints derate (0.90 early and 1.10
late on delays, 1.10 on setup checks). Every figure that rests on them is
an estimate: the slack of paths into and out of the SRAMs (worst hold at an
SRAM input +12.0 ps at FF, not the worst path of the run), the SRAM power
and the total that contains it, the IR drop, and the SRAMs in the GDS,
which DRC and LVS see as pins and obstructions. How the 143.1 mW arise is
given in record *Power and IR drop*.

Report excerpt::

    PASS  crossings    8 of 8 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 1700 s
    PASS  slack        36 of 36 items passed, 2014 s
    PASS  ir           2 of 2 items passed, 3338 s
    PASS  clocks       16 of 16 items passed, 3534 s
    PASS  routing      6 of 6 items passed, 4447 s
    FAIL  structure    5 of 6 items passed, 100 s
            fail unread_input: 13 unread inputs not listed under [[allow]]
    FAIL  drc          3 of 5 items passed, 5380 s
            fail rule/M6.W.2: 268 of 'Max. vertical width of M6 : 640nm'
            fail rule/V7.M7.EN.1: 43 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
            note: 65427 markers lie in 13 rules that stock blocks break too, and are not judged

The DRC markers all sit on the supply grid. The M5-to-M8 via stacks under
the 1.6 um M8 straps leave M6 pads taller than the rule allows, and some V7
cuts lack their M7 enclosure on two opposite sides. Since commit 0bf72a3 the
grid keeps the stacks to six rows of cuts (record *Clock tree to GDS*, section
Supply grid stacks). A sign-off run of the drc check alone on the layout built
from that grid found no marker beyond the stock rules in the same 143 windows
(``drc_violations`` 0, 59,824 stock markers), and its slack, clocks,
electrical, routing, grid, macros and LVS checks pass, with +114.7 ps of setup
slack at SS and +8.7 ps of hold at FF (estimates on the SRAM paths, whose
worst hold at FF is +9.9 ps). The IR drop and power with fewer cuts,
and the other checks, wait for the second whole run.

The same layout measured by the project's own checks (``make check-own``):
insertion 237.9 to 302.6 ps and 64.8 ps of skew across every flop and SRAM
clock pin on ``clk``, port registers within 7.1 ps of the mean, 4,057 hold
buffers of 339.1 um2 (2.45% of the cell area), no SLVT cell, all 17 scan
chains shifting bit by bit, and every control output known after reset.

Checks of the committed testbench
---------------------------------

On the committed testbench the bench check passes all its runs, and coverage
reaches 99.3% of lines and 98.6% of branches (commit fcb4ea0). After the
bench's boundary cases and extreme levels were added (commit a094c67), all
twelve runs pass in 11 s and the mutant check catches 28 of 30 drawn mutants
and 17 of 20 in control logic.

Second whole sign-off
---------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of commit 9dac468, the first
with the ECO stage, built every stage from the RTL (6 minutes; the ECO stage found nothing to repair)
and ran the whole sign-off in 78 minutes, then the own checks, which all passed. The clone had no
locked limits beside it, so ``lock`` was not applicable. The layout is that of 3bb6696, with the
supply via stacks of six rows. The verdict was SIGNOFF FAIL with 26 checks passing:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2824 s
           fail drop/VDD: 3.0725 % (at most 3), 19.4 mV at g_hdr[1].u_hdr_mem.u_macro (50.696, 122.544)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row babbler_vlc:record: remove the row
   SIGNOFF FAIL babbler_vlc (not signed off): 26 passed; failed: ir, record; not applicable: lock,
     frozen, antenna, rebuilt, levels, faults

VSS passed at 2.87% (18.1 mV), at the same header memory. Setup slack was +114.7 ps at SS and hold
+8.7 ps at FF, power 164.0 mW (estimate), DRC clean beyond the stock rules. The six-row stacks had
raised the drop from 2.08% to 3.07%, at the SRAMs, which draw most of the power through narrow M5
straps and the stacks above them. The fix, a denser M8 mesh, is in record *Power and IR drop*. The
``record`` failure only says that the pending row had to go once the run wrote ``runs/signoff.csv``.
The mutant check of this run used the bench of 9dac468, before the directed checks for survivors 95
and 100 landed.

Final whole sign-off
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit aa74eb3, placed
beside the locked limits so that ``lock`` was judged. It built every stage from the RTL (both ECO
passes found nothing to repair), the GDS and the views, ran the whole sign-off in 55 minutes and then
the own checks, 73 minutes in all. The committed ``runs/signoff.csv`` is the file that this run wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  bench        16 of 16 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 1509 s
   PASS  slack        36 of 36 items passed, 1622 s
   PASS  mutants      2 of 2 items passed, 2845 s
   PASS  clocks       16 of 16 items passed, 2965 s
   PASS  drc          3 of 3 items passed, 3139 s
   PASS  ir           2 of 2 items passed, 3307 s
   SIGNOFF PASS babbler_vlc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check-own: no check failed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +53.7 / +252.7 / +305.0 ps (worst path ``u_header.rec_slice_mb[1]`` to
       ``u_header.u_avail.distance_assumed[15]`` at SS)
   * - hold slack, SS / TT / FF
     - +32.7 / +17.5 / +8.7 ps (``cfg_wdata[23]`` into ``u_regs.height_mbs[7]``)
   * - setup slack, ``shift``, SS
     - +333.9 ps
   * - clock latency (mean at the registers, SS), skew, slew
     - 263.1 ps, 53.5 ps, 26.1 ps
   * - port registers against the mean, SS (limit 51.05 ps)
     - 27.4 ps
   * - power (estimate), of it in the SRAMs
     - 163.9 mW, 143.1 mW
   * - static IR drop (estimate), VDD / VSS
     - 1.76% (11.1 mV) / 1.62% (10.2 mV), at header memory 1
   * - DRC beyond the stock rules, router violations, opens, shorts
     - 0, 0, 0, 0 (60,815 markers in 13 stock rules not judged)
   * - cells after synthesis, placed cells, registers
     - 83,031, 95,872, 16,470
   * - die, core, utilization
     - 332.64 x 209.52 um (69,695 um2), 328.32 x 205.20 um, 57.0%
   * - wire, vias
     - 893,769 um, 1,049,866
   * - bench, ``mb_window_cycles``
     - 12 runs pass, 29,989 cycles (limit 32,000)
   * - coverage
     - 99.4% of lines, 98.9% of branches
   * - mutants caught
     - 28 of 30, 19 of 20 in control logic
   * - views
     - LEF, three Liberty models and two tables equal to the committed ones

The own checks on the same layout: ``clk`` insertion 244.6 to 312.4 ps and 67.8 ps of skew across
every flop and SRAM clock pin (limits 350 and 80 ps), the 454 stream port registers within 8.4 ps of
the mean (limit 30 ps), 4,025 hold buffers and 10 delay cells, 2.43% of the cell area (limit 10%), no
SLVT cell, all 17 scan chains shifting bit by bit, and no control output unknown after reset in the RTL
or the synthesized netlist.

The SRAMs have abstract views only, and their single typical Liberty view is derated in the
constraints (0.90 early and 1.10 late on delays, 1.10 on setup checks). The slack of paths into and
out of them, their power and the total that contains it, the IR drop, and their content in the GDS
(pins and obstructions) are estimates.

Sign-off of release 1.0.1
-------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit c349955, placed
beside the locked limits, which now time a third mode, ``capture``. It built every stage from the RTL:
the routed layout came out byte for byte as in release 1.0, the ECO stage's ``func`` and ``shift``
passes found nothing to repair, and its ``capture`` pass added 207 hold buffers on the paths between
the two clocks (record *ECO stage*, section Capture pass). Then the GDS, the views, the whole
sign-off in 81 minutes and the own checks, 96 min 42 s in all (05:11 to 06:48 UTC, beside other runs
on the machine). The committed ``runs/signoff.csv`` is the file that this run wrote (e799102).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  crossings    11 of 11 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 1751 s
   PASS  gatesim      24 of 24 items passed, 1805 s
   PASS  rtl          7 of 7 items passed, 2011 s
   PASS  mutants      2 of 2 items passed, 2746 s
   PASS  slack        54 of 54 items passed, 2843 s
   PASS  ir           2 of 2 items passed, 3112 s
   PASS  drc          3 of 3 items passed, 3388 s
   PASS  clocks       24 of 24 items passed, 4323 s
   PASS  sdc          33 of 33 items passed, 4324 s
   PASS  routing      6 of 6 items passed, 4843 s
   SIGNOFF PASS babbler_vlc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check-own: no check failed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +53.7 / +252.7 / +305.0 ps
   * - setup slack, SS, ``shift`` / ``capture``
     - +248.3 / +333.9 ps
   * - hold slack, every mode, SS / TT / FF
     - +32.7 / +17.5 / +8.7 ps
   * - clock latency (mean at the registers, SS), skew, slew
     - 263.1 ps, 53.5 ps, 26.1 ps
   * - port registers against the mean, SS (limit 51.05 ps)
     - 27.4 ps
   * - power (estimate), of it in the SRAMs
     - 163.9 mW, 143.1 mW
   * - static IR drop (estimate), VDD / VSS
     - 1.76% (11.1 mV) / 1.62% (10.2 mV), at header memory 1
   * - DRC beyond the stock rules, router violations
     - 0, 0 (60,781 markers in stock rules not judged)
   * - cells after synthesis, placed cells, registers
     - 83,031, 96,079, 16,470
   * - utilization, wire, vias
     - 57.0%, 893,959 um, 1,050,640
   * - timed endpoints over the three modes, exceptions
     - 110,607, 11 (254 endpoints)
   * - bench, ``mb_window_cycles``
     - 12 runs pass, 29,989 cycles (limit 32,000)
   * - coverage, mutants caught
     - 99.4% of lines, 98.9% of branches; 28 of 30, 19 of 20 in control logic
   * - views
     - LEF, three Liberty models and two tables equal to the committed ones

The setup slack of ``shift`` fell from +333.9 to +248.3 ps at SS. Its worst path is the bound of
``sys_rst_n`` to the first stage of ``u_cdc.u_sync_cross_rst``, which now runs through the new hold
buffers. Sign-off reports the worst hold of every mode, which is the same ``func`` path in all three.
The capture crossings themselves were read in an own timing session on this run's FF extraction
(``parasitics/FF.spef``, the kit's FF Liberty, ``constraints/capture.sdc``): the 34 ends from
``sys_clk`` to ``clk`` have at least +12.0 ps of hold and the 28 from ``clk`` to ``sys_clk`` at least
+148.2 ps.

The own checks on the same layout: ``clk`` insertion 244.6 to 312.4 ps and 67.8 ps of skew (limits 350
and 80 ps), the 454 stream port registers within 8.4 ps of the mean (limit 30 ps), 4,232 hold buffers
and 10 delay cells, 2.56% of the cell area (limit 10%), no SLVT cell, all 17 scan chains shifting bit
by bit, one capture cycle that 16,408 registers capture as the netlist computes (the 62 fed from the
other clock not compared), and no control output unknown after reset in the RTL or the synthesized
netlist.

Sign-off of release 1.1
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 6987fb3 beside
the locked limits. It built release 1.0.1 from the RTL, with ``final.def`` and ``final.v`` byte for
byte as that release records, and its views. On that final layout it then built the ECO ``nonref``
(``make nonref-build``: the patched sources and case, the patched synthesis, the layout ECO with its
three repair passes, the GDS and the views, the ECO's synthesis and layout at four threads), and ran
the whole sign-offs of ``babbler_vlc`` and ``babbler_vlc_nonref`` side by side, each on seven cores of
its own, then the own checks of both layouts: 113 min 37 s in all (10:07 to 12:01 UTC). The build
took 21 minutes and the two sign-offs 87 (10:28 to 11:56). For their first 15 minutes a scratch
sign-off of the same ECO layout was still running beside them, and memory reached 46 GB with 1.8 GB
in swap; alone the two used at most 41.7 GB. The committed ``runs/signoff.csv`` is
the file that this run wrote (ca80934).

``babbler_vlc``, in part:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  bench        16 of 16 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  lvs          7 of 7 items passed, 2026 s
   PASS  rtl          7 of 7 items passed, 2272 s
   PASS  gatesim      24 of 24 items passed, 2480 s
   PASS  slack        54 of 54 items passed, 3226 s
   PASS  drc          3 of 3 items passed, 4257 s
   PASS  mutants      2 of 2 items passed, 4363 s
   PASS  routing      6 of 6 items passed, 5236 s
   SIGNOFF PASS babbler_vlc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``babbler_vlc_nonref``, in part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        16 of 16 items passed, 245 s
   PASS  crossings    11 of 11 items passed, 577 s
   PASS  equiv        6 of 6 items passed, 632 s
   PASS  frozen       6 of 6 items passed, 1066 s
           note: placement: frozen.except allows 12 changes
   PASS  lvs          7 of 7 items passed, 1882 s
   PASS  gatesim      24 of 24 items passed, 2603 s
   PASS  rtl          7 of 7 items passed, 2899 s
           note: not a full proof: 2 of 53416 compare points rest on 20000 random cycles
           (u_ingress.store_total[1], u_ingress.store_total[2])
   PASS  electrical   19 of 19 items passed, 3109 s
   PASS  slack        54 of 54 items passed, 3138 s
   PASS  mutants      2 of 2 items passed, 4322 s
   PASS  drc          3 of 3 items passed, 4389 s
   PASS  routing      6 of 6 items passed, 5231 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS babbler_vlc_nonref: 30 passed; not applicable: antenna, levels, faults, record
   check-own: no check failed

The figures of ``babbler_vlc`` equal those of release 1.0.1 above. Those of the ECO beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - setup slack, ``func``, SS / TT / FF
     - +53.7 / +252.7 / +305.0 ps
     - +51.9 / +252.9 / +304.9 ps
   * - setup slack, SS, ``shift`` / ``capture``
     - +248.3 / +333.9 ps
     - +248.3 / +333.8 ps
   * - hold slack, every mode, SS / TT / FF
     - +32.7 / +17.5 / +8.7 ps
     - +32.7 / +17.5 / +8.7 ps
   * - cells added, removed, resized, moved; nets routed again
     -
     - 41, 12, 30, 0; 210
   * - clock latency (mean at the registers, SS), skew, slew
     - 263.1 ps, 53.5 ps, 26.1 ps
     - 263.1 ps, 53.5 ps, 26.5 ps
   * - port registers against the mean, SS (limit 51.05 ps)
     - 27.4 ps
     - 27.3 ps
   * - power (estimate), of it in the SRAMs
     - 163.9 mW, 143.1 mW
     - 164.0 mW, 143.1 mW
   * - static IR drop (estimate), VDD
     - 1.76% (11.1 mV)
     - 1.76% (11.1 mV)
   * - DRC beyond the stock rules, router violations
     - 0, 0
     - 0, 0
   * - cells after synthesis, placed cells, registers
     - 83,031, 96,079, 16,470
     - 83,419, 96,108, 16,471
   * - utilization, wire, vias
     - 57.0%, 893,959 um, 1,050,640
     - 57.0%, 895,400 um, 1,051,750
   * - timed endpoints over the three modes, exceptions
     - 110,607, 11 (254 endpoints)
     - 110,613, 11 (254 endpoints)
   * - bench, ``mb_window_cycles``
     - 12 runs pass, 29,989 cycles
     - 12 runs pass, 29,989 cycles
   * - coverage, mutants caught
     - 99.4%, 98.9%; 28 of 30, 19 of 20
     - 99.5%, 99.0%; 28 of 30, 19 of 20 (survivors 3, 19 and 109, as released)

The synthesis of the patched RTL has 388 cells more than the released one, mostly restructuring; the
layout ECO takes only the fan-in cones of the five registers whose next state differs, and the new
register (record *ECO nonref on the released layout*). The worst setup path of the ECO at SS in
``func`` is in its own logic, from ``u_nal_writer.fifo_rd[1]`` to the changed register
``u_nal_writer.mark_bytes[6]`` (+51.9 ps, and +53.6 ps to ``mark_bytes[5]``). The worst path of
release 1.0.1, from ``u_header.rec_slice_mb[1]`` to ``u_header.u_avail.distance_assumed[15]``, keeps
its +53.7 ps. The wire grew by 1,441 um on the 210 nets routed again.

The own checks on the ECO layout: ``clk`` insertion 244.6 to 312.4 ps and 67.8 ps of skew, as
released, with the new register ``u_header.info_non_ref`` at 278.3 ps, 2.5 ps above the mean (``make
check-clocks CLOCK_REGISTERS="u_header.info_non_ref*"`` at ca80934 on the same layout); the 454
stream port registers within 8.4 ps of the mean; the hold buffers and delay cells as released, 2.56%
of the cell area, no SLVT cell; all 17 chains shifting bit by bit, chain 8 with 1,012 flops including
the new register and its inverter; 16,409 registers capturing as the netlist computes; no control
output unknown after reset in the patched RTL or the ECO netlist.
