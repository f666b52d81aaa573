Speed grade babbler_vlc_fast
============================

The speed grade runs the function of release 1.0.1 (the RTL of 5b9fb64 and the locked testbench) at
1,101.6 MHz, a period of 907.7 ps, in the outline and with the pins of release 1.0.1. Its limits are
``signoff/babbler_vlc_fast.limits.toml``. Its mode constraints in ``constraints/babbler_vlc_fast/``
differ from the block's in the core period alone, which also sets the crossing bound (907.7 ps).
The port budgets stay release 1.0.1's in nanoseconds, the scan and reset pins' included since the
third run (255 and 204 ps; the first two runs gave them a quarter and a fifth of 907.7 ps).
``make fast-gds`` runs the block's flow
into ``build/babbler_vlc_fast`` with these constraints, the settings of
``flow/babbler_vlc_fast/settings.tcl`` over the block's, SLVT cells beside LVT and RVT, and four
threads.

Reading of release 1.0.1 at 907.7 ps
------------------------------------

``make fast-reading FAST_READING_DEF=<1.0.1>/final.def FAST_READING_SPEF=<1.0.1>/final.spef THREADS=1``
at 7728247 with the reading scripts that 8b3c5de adds, on the final layout of release 1.0.1 from ``make signoff`` at 82f0db3 (``final.def``
SHA-256 78bee3c1…, the released one) and the flow's own extraction. Every path between registers of
``clk`` loses exactly the 113.3 ps by which the period shrinks. At 1021 ps the same script gives the
flow's figure, +48.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ns)
     - failing ends
     - hold WNS (ps)
   * - SS
     - -65.3
     - -12.04
     - 863
     - +32.7
   * - FF
     - +165.6
     - 0
     - 0
     - +8.1

The failing ends at SS by cause (``flow/babbler_vlc_fast/classes.py``), with the ends that meet with
less than 50 ps to spare:

.. list-table::
   :header-rows: 1

   * - class
     - failing ends
     - worst (ps)
     - TNS (ns)
     - near ends
     - worst path
   * - lane chunk packing (``vlc_lane_pack``: ``element_first`` selects the window shift into
       ``queue``, ``queue_count``, ``pending_word``)
     - 310
     - -65.0
     - -2.941
     - 1,416
     - ``g_lane[0].u_lane.element_first`` to ``u_pack.queue_count[2]``
   * - lane load from the capture registers (``pending_set`` and ``pending_kind`` select a capture
       register into ``entry_*``, ``block_*``, ``run_mask``)
     - 255
     - -65.3
     - -4.933
     - 709
     - ``g_lane[5].u_lane.pending_set`` to ``entry_magnitude[11]``
   * - ingress head beat (``skid_count`` selects ``head_data`` into ``skid_data``)
     - 174
     - -45.2
     - -2.153
     - 568
     - ``u_ingress.skid_count[0]`` to ``skid_data[0][215]``
   * - lane coeff_token, total_zeros and run_before
     - 74
     - -57.5
     - -1.276
     - 112
     - ``g_lane[0].u_lane.block_total[1]`` to ``zeros_length[1]``
   * - lane suffixLength and level code (``suffix_length`` into ``u_level``)
     - 17
     - -27.1
     - -0.131
     - 62
     - ``g_lane[3].u_lane.entry_magnitude[0]`` to ``element_word[11]``
   * - header syntax and bit packing
     - 12
     - -36.2
     - -0.147
     - 185
     - ``u_header.u_intra.same[0]`` to ``group_length[4]``
   * - header availability (``distance_next`` into ``distance_assumed``)
     - 5
     - -64.5
     - -0.188
     - 2
     - ``u_header.rec_mb_addr[0]`` to ``u_avail.distance_assumed[15]``
   * - reset fan-out from the core reset synchronizer
     - 5
     - -37.9
     - -0.163
     - 2
     - ``u_rst_sync.u_sync.sync_stage2`` to ``u_cdc.mtu[9]``
   * - packer outside the close decision
     - 6
     - -11.6
     - -0.034
     - 89
     - ``u_packer.ep_flags[0]`` to ``ep_count[12]``
   * - NAL writer
     - 4
     - -17.0
     - -0.047
     - 40
     - ``u_nal_writer.fifo_rd[1]`` to ``zero_two``
   * - slice close at the MTU (``tail_bits``, ``size_room``, ``commit_now``)
     - 1
     - -27.5
     - -0.028
     - 5
     - ``u_packer.skip_run[0]`` to ``tail_bits[3]``
   * - port registers
     - 0
     - +11.2
     - 0
     - 13
     - ``u_rst_sync.u_sync.sync_stage2`` to ``m_axis_tvalid``
   * - SRAM read data into the lanes, other SRAM read data, SRAM inputs, crossings, control
     - 0
     -
     - 0
     - 12
     -

No path from an SRAM's read data fails: the 240 ps access (218 ps with the 10% derate) lands in the
lanes' capture registers at the bank pins with 585 ps to spare, and the cost of the banks' distance
falls on the next stage, the lane load. The misses lie in logic depth inside the lanes, the ingress
and the header, spread evenly over the six lanes, because the release's repair stopped each path
about 50 ps above its target. Their paths hold 13 to 24 cells and 575 to 830 ps of cell delay
against a median 45 to 65 ps of wire, and 2,997 of the 4,685 cells on them are RVT, as synthesis at
1021 ps left them. On sign-off's SS parasitics of the same layout the reading gives 474 failing ends
and -59.6 ps.

A trial on these timing figures alone, with no repair, showed the reach of the threshold voltage:
swapping the 3,209 RVT cells of the failing paths to LVT leaves 88 failing ends at -59.7 ps, and 577
SLVT cells on top of that close every end at +0.1 ps. The plan for every class was therefore
synthesis at 907.7 ps with SLVT cells allowed beside LVT and RVT (the share counted by ``make
check-cells``, 25% at most) and the block's repair at SS with hold at FF, with placement, useful skew
and the floorplan kept back for the classes that this would leave failing. The table and the trial
were made before the first run of the grade's flow, and this record was written after it.

The lanes' second clusters
--------------------------

The units picture of release 1.0.1 shows cells of lanes 0, 3 and 4 in the middle band. No lane
reaches a macro of the middle row: those are the header's three context memories and the packer's
four slice buffers. The clusters are each lane's output stage (``vlc_lane_pack``: the window shifter,
``queue``, ``pending_word``), drawn by the placer towards the packer's six-way lane select, which
lies in the channel between ``g_ctx[2]`` and ``g_sb[0]``. Lanes 0 and 3 have their banks furthest
from that point, so their output stages sit about 145 to 155 um from the rest of the lane (52 to 60
um for the other lanes). That costs about 29 mm of wire (3.3% of 894 mm) and some 300 repair cells
in lane 3, but little time: the worst routed path through the cluster lies within 47 um and is set by
894 ps of cell delay. Holding the lanes at their banks would move the distance onto the one-cycle
handshake between the lanes and the packer, which kept only 62 ps at global route in release 1.0.1.
The floorplan is therefore left as it is.

The flow's parasitics against sign-off's
----------------------------------------

The same script timed the final layout of release 1.0.1 at 1021 ps in mode ``func`` on the flow's
SPEF and on the SPEF that sign-off extracted in ``make signoff`` at 82f0db3, one corner a session as
sign-off times it. Clock arrivals are at the output of the trunk buffers and at the registers' clock
pins, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - flow's SPEF
     - sign-off's SPEF
     - sign-off's report
   * - worst setup
     - SS
     - 48.0
     - 53.7
     - 53.7
   * - worst hold
     - SS
     - 32.7
     - 32.2
     - 32.7
   * - worst setup
     - FF
     - 294.7
     - 295.8
     - 305.0
   * - worst hold
     - FF
     - 8.1
     - 8.0
     - 8.7
   * - ``clk_root`` output
     - SS / FF
     - 36.8 / 20.4
     - 36.5 / 20.3
     -
   * - east, north and south taps
     - SS
     - 137.0, 138.0, 163.6
     - 145.6, 146.0, 170.6
     -
   * - east, north and south taps
     - FF
     - 94.5, 98.1, 110.8
     - 101.8, 104.9, 116.8
     -
   * - register clock pins, mean
     - SS / FF
     - 255.3 / 167.9
     - 263.1 / 174.7
     - 263.1 / 174.7

Sign-off's extraction gives the trunk nets about 10% more capacitance (45.2 against 41.2 fF on the
trunk net) and the whole design less (140.4 against 151.5 pF), so its register clocks arrive 7.8 ps
later at SS and 6.8 ps later at FF, and its setup at SS is 5.7 ps better on the same paths. The
hold and FF setup differences lie on port paths, whose budgets count from the mean register arrival
that the constraints compute, and follow the order in which sign-off reads the parasitics and the
constraints. A 9 to 10 ps difference on the FF setup of ``m_axis_tvalid`` was not explained. The
flow's extraction was calibrated after the second run (next section).


First run: synthesis at the new period
--------------------------------------

``make fast-gds`` at 2cea302 with one thread, the SLVT fillers of ``settings.tcl`` added for the
route stage, 13:46 to 14:36 beside the sign-off runs of release 1.1. Synthesis at 907.7 ps with
SLVT allowed estimated a miss of 6 ps (46 ps with LVT and RVT alone) and used 5,167 SLVT cells of
82,190. The block's flow then met the period at every stage from the clock tree on, in the flow's
own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - release 1.0.1 at 1021 ps, setup and hold
   * - placed
     - -49.1
     - -150.8
     - +9.8
     - 90,301
     - +35.8, +12.8
   * - clock tree
     - +34.1
     - 0
     - +5.7
     - 94,859
     -
   * - global route
     - +11.1
     - 0
     - +6.4
     - 96,112
     - +30.2, +7.3
   * - routed
     - +13.9
     - 0
     - +6.0
     - 96,112
     - +48.0, +8.1

The pin placer, which follows the netlist, put the pins elsewhere than in release 1.0.1, so the
grade's abstract differed from ``views/`` in the pin shapes alone (its obstructions were equal). The
same build with four threads at 7728247 gave byte-equal ``placed.def``, ``groute.def``, ``routed.def``,
``final.def`` and ``final.v``.

Second run: release 1.0.1's pins
--------------------------------

``make fast-gds fast-views`` at ef9acf4 (four threads, 16:00 to 16:10), with ``PIN_TABLE`` placing
each pin where ``views/babbler_vlc_pins.rst`` has it. The abstract and pin table of the grade are
now equal to release 1.0.1's byte for byte, and the models passed their comparison with the block at
SS, TT and FF (largest difference 0.12 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - placed
     - -21.8
     - -57.2
     - +9.7
     - 90,084
   * - clock tree
     - +10.8
     - 0
     - +5.4
     - 94,971
   * - global route
     - +25.3
     - 0
     - +6.6
     - 95,801
   * - routed
     - +34.4
     - 0
     - +4.2
     - 95,801

The ECO stage found nothing to repair in ``func`` and ``shift``, and in ``capture`` added 230 hold
buffers on the paths between the two clocks (34 ends at -108.7 ps before) and resized six cells.
``make fast-check-own`` on the final layout (16:12 to 16:15):

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - speed grade
   * - scan shift, 17 chains
     - every bit
     - passed; chains 7 and 15 upright, the rest inverting
   * - scan capture
     - every register compared
     - 16,144 of ``clk`` and 264 of ``sys_clk``, 0 wrong
   * - clock insertion, ``clk``
     - 350 ps
     - 244.8 to 299.9 ps
   * - clock skew, ``clk``
     - 80 ps
     - 55.1 ps
   * - spread at the port registers
     - 30 ps
     - 6.8 ps
   * - hold buffers
     - 10% of the cell area
     - 3.09%
   * - SLVT share
     - 25% of the cells
     - 4.62% (4,437 of 96,031)
   * - reset from X
     - control outputs known
     - passed on the RTL and on the grade's synthesized netlist (not yet on its final netlist)

Whole sign-off of the second run
--------------------------------

``taskset -c 7-13 signoff run signoff/babbler_vlc_fast.toml -j 7`` on the second run's layout,
rebuilt at 29bcaa9 with the same ``final.def`` (SHA-256 aa503a7e…) and views, 17:00 to 18:03 beside
the release run of release 1.1. Setup, hold, the clock tree, DRC, LVS, equivalence and the bench
passed, and four checks failed:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 1854 s
           fail period/clk: the workload test=workload runs clk at 1.021 ns, and the mode func signs it off at 0.9077 ns; pass the bench that period in power.workload
   FAIL  electrical   16 of 19 items passed, 2280 s
           fail slew/func/SS: 12 pins over; worst rebuffer365/A 0.3253 ns (at most 0.32), rebuffer370/A 0.3252 ns (at most 0.32)
   FAIL  sdc          29 of 33 items passed, 3343 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0.2269] ns against the mean clock arrival at SS (min at most 0, max at least 0.255); sys_rst_n: [0, 0.182] ns against the mean clock arrival at SS (min at most 0, max at least 0.2)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for babbler_vlc_fast: run once with --record, and commit it
   SIGNOFF FAIL babbler_vlc_fast (not signed off): 25 passed; failed: power, ir, electrical, sdc, record; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +41.9
     - +164.5
     - +222.6
   * - hold slack, every mode (ps)
     - +20.5
     - +11.7
     - +2.4
   * - mean ``clk`` arrival at the registers (ps)
     - 257.5
     - 202.4
     - 171.9

The causes and fixes:

- ``power`` and ``ir``: the workload ran at the bench's default period of 1.021 ns. The grade's
  configuration now runs it with ``+period_ns=0.9077`` (``[power] workload``), which the locked
  bench reads.
- ``sdc``: the shared constraints derived the scan pins' budget from the clock period and the reset
  pins' from the core period, so both shrank with the grade's clock. The neighbours' budgets are
  fixed in nanoseconds, so both now come from a budget period of 1021 ps in every configuration
  (255 ps for scan, 204 ps for the resets). The block's values are unchanged.
- ``electrical``: the 12 pins are the inputs of one inverter stage of the ``scan_en`` tree, an
  ``INVx1`` driving eleven inverters. The router's timer gives no slew on a net that case analysis
  holds constant, so the flow saw none (35 ps on the same SPEF), and sign-off's timer gives 323 to
  325 ps. With ``scan_en`` and ``test_mode`` free of case analysis the router's timer finds the same
  12 pins at 323.2 to 325.0 ps. The grade's ECO stage now counts and repairs the limits with those
  ports free (``electrical_free_ports``).
- ``record``: the grade has no rows in ``runs/signoff.csv`` until a run with ``--record``.

Calibration of the flow's extraction
------------------------------------

The second run's final layout was extracted again in scratch sessions of the router, one change at a
time, and each SPEF was compared net by net with the one that sign-off extracted from the same layout
in the whole sign-off of the grade at 29bcaa9. Via resistance is not the cause: the flow's timing
setup puts the platform's via figures into the database, and fitting each net's resistance to its
wires gives 17.0 to 17.1 ohm a cut on V1 to V3 in the flow against 17.6 to 17.8 in sign-off, with metal
resistance equal within 0.1%. Neither the corner index, the coupling options, extracting from a
database read back from disk, nor ``-for_timing`` changed the capacitance. The router's extractor
gives other capacitance per length than sign-off's on every layer:

.. list-table::
   :header-rows: 1

   * - layer
     - flow (fF/um)
     - sign-off (fF/um)
     - flow against sign-off
   * - M2
     - 0.1853
     - 0.1539
     - +20%
   * - M3
     - 0.1551
     - 0.1442
     - +8%
   * - M4
     - 0.1757
     - 0.1689
     - +4%
   * - M5
     - 0.1592
     - 0.1469
     - +8%
   * - M6
     - 0.1461
     - 0.1486
     - -2%
   * - M7
     - 0.1289
     - 0.1384
     - -7%

Small nets on the low layers come out up to 19% heavier in the flow, nets over 20 fF 0.6% heavier,
and the clock trunk on M6 and M7 lighter, so the flow saw the register clocks 3 to 6 ps early. In
total the flow extracted 154.0 pF and sign-off 142.8 pF. Timed at 907.7 ps by ``make fast-reading``
on the same layout:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flow's SPEF
     - sign-off's SPEF
   * - setup, SS
     - +27.4
     - +41.4
   * - hold, SS
     - +20.7
     - +20.5
   * - setup, FF
     - +213.1
     - +208.8
   * - hold, FF
     - +5.1
     - +4.8
   * - trunk taps east, north, south at SS
     - 138.8, 139.9, 147.7
     - 144.8, 143.5, 151.0
   * - trunk taps east, north, south at FF
     - 96.7, 100.0, 101.2
     - 102.0, 103.2, 104.2
   * - register clock pins, mean at SS and FF
     - 252.9, 167.6
     - 257.5, 171.9

No setting of the router's extractor closes this, and the kit's rules file is not to be changed. The
grade therefore extracts in a session of sign-off's extractor (``extract_layout`` in
``flow/lib/extract.tcl``, switched on by ``extraction_session`` in the grade's settings) from the DEF
that each stage writes, in the route stage's report, in every ECO pass and for the views. On the
second run's final layout that session wrote a SPEF equal to sign-off's byte for byte, the date line
aside. The block and release 1.1 keep the router's extraction, so that their layouts stay as
released.

Third run: sign-off's extraction, the fixed budgets and free test pins
----------------------------------------------------------------------

``make fast-gds fast-views-update`` at 5dcef90 (four threads, 18:27 to 18:40), with the grade
extracting in sign-off's extractor, the scan and reset budgets of 1021 ps, the limits counted with
``scan_en`` and ``test_mode`` free, and the capture pass at the constraints' 8 ps of hold uncertainty
in place of the block's 20 ps. The budgets changed synthesis (82,190 cells, 5,167 of them SLVT, a
miss of 6 ps by its own estimate), so every stage ran again. Figures from the flow, which now reads
sign-off's parasitics from the route stage on:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - placed
     - -2.0
     - -2.0
     - +9.7
     - 90,109
   * - clock tree
     - +33.4
     - 0
     - +5.0
     - 95,417
   * - global route
     - +32.3
     - 0
     - +6.3
     - 96,424
   * - routed
     - +54.4
     - 0
     - +6.3
     - 96,424
   * - after the ECO stage
     - +54.4
     - 0
     - +6.3
     - 96,630

The ``func`` and ``shift`` passes found nothing to repair, with no slew, capacitance or fanout miss
when the test pins were free. The ``capture`` pass added 206 hold buffers on the paths between the
two clocks (34 ends at -98.8 ps before), against 230 buffers and six resized cells at 20 ps in the
second run. The views passed their comparison at SS, TT and FF (largest difference 0.11 ps), and the
abstract and pin table equal release 1.0.1's.

The margins that remain in the grade's flow are the repair's 5 ps of hold margin and the
constraints' own uncertainty and derates. The second run's routed layout, timed by the flow on
sign-off's SPEF (the route stage's report of the first try of this run, whose ``routed.def`` equalled
the second run's), gave +41.5 ps of setup at SS and +4.0 ps of hold at FF, where sign-off gave +41.9
and +2.4 ps. The hold difference lies on the ``q_data`` input paths, whose budget counts from the register
that the constraints pick at the mean clock arrival when they are read. The ECO stage read the
constraints before the parasitics and sign-off reads them after. Timed both ways in the router on the
second layout and sign-off's SPEF, the worst hold at FF was +4.8 ps with the constraints first and
+2.3 ps with the parasitics first (``u_ingress.edge_data[87]`` both times), where sign-off gave +2.4
ps. From 1989cc4 the grade's ECO stage reads the parasitics first (``parasitics_first``). Rerun on
the third run's routed layout, it made the same repair and the same ``final.def`` (SHA-256
4134d178…), so the whole sign-off below stands for it. The flow then gives +6.3 ps of hold at FF
where sign-off gives +5.6 ps, on the address of a header context memory. The repair leaves alone an
end that the flow sees above 0 ps, so an end within 0.7 ps of zero could still miss at sign-off.

The cause of those 0.7 ps is the timer, not the parasitics or the order of reading. Scratch sessions
on 2026-12-21 at 20:45 timed the same path (``u_header.ctx_addr[5]`` to the address of
``g_ctx[2].u_ctx_mem``) at FF in ``func`` on ``final.def`` 4134d178… and its ``final.spef`` (sign-off's
extraction), the FF libraries alone loaded, parasitics before constraints:

.. list-table::
   :header-rows: 1

   * - session
     - arrival after the clock root buffer, launch / capture (ps)
     - macro clock buffer ``clk_macro9604`` (ps)
     - slew at the macro's clock pin (ps)
     - hold slack (ps)
   * - the router, one corner loaded
     - 17.59 / 20.26
     - 39.49
     - 15.07
     - +6.31
   * - OpenROAD 26Q2, the release that extracts for the grade
     - 17.59 / 20.26
     - 40.18
     - 15.99
     - +5.64
   * - sign-off, ``timing/func/FF/hold.rpt`` of the whole sign-off at 5dcef90 (below)
     - 17.6 / 20.3
     - 40.2
     - 16.0
     - +5.6

The two timers split the first 17.6 and 20.3 ps differently between the clock port's net and the root
buffer, and agree on their sum and on every other stage to 0.05 ps but one: the buffer that drives
the SRAM's clock pin over its 25 fF net. The router gives it 0.69 ps less delay and 0.9 ps less slew
at the pin, so the capture clock arrives 0.7 ps earlier than in sign-off's timer. With the slow and
fast libraries both loaded, as in the ECO stage, the router's worst hold at FF was +6.31 ps as well.
Both sessions ran their default delay calculation; the router has no other (asked for Arnoldi or
PRIMA, it warns and keeps its own, and gave the same +6.31 ps). Only this worst path was compared;
the difference on the other buffers that drive an SRAM's clock pin was not measured in this session.

Every end was compared next (scratch sessions at 23:03 on the same layout and SPEF, FF libraries
alone, one session a mode and a timer): the hold slack of each end within 60 ps, from the router's
timer and from OpenROAD 26Q2's.

.. list-table::
   :header-rows: 1

   * - mode
     - ends in both lists
     - router less OpenROAD 26Q2, largest (ps)
     - smallest (ps)
     - ends above +0.5 ps
     - worst end, router / OpenROAD 26Q2 (ps)
   * - ``func``
     - 30,151
     - +0.87
     - -22.25
     - 1,079
     - +6.31 / +5.64
   * - ``capture``
     - 30,181
     - +0.87
     - -22.25
     - 1,079
     - +6.31 / +5.64
   * - ``shift``
     - 26,647
     - +0.87
     - -22.81
     - 1,268
     - +6.31 / +5.64

The router's timer never read an end more than 0.87 ps above sign-off's timer; the largest
differences are on the write data of the SRAMs of lane 4, behind the buffers that drive their clock
pins, and on the other side it reads some ends up to 22 ps below. The router's lists hold more ends
than the other's (30,608 in ``func`` and in ``shift``, 30,638 in ``capture``, where OpenROAD 26Q2
lists 30,151, 26,647 and 30,181); only ends in both lists were compared, and why the router keeps the
others within 60 ps was not looked into. From c3adae2 the grade's ECO stage takes an end
that the flow reads under 1 ps of hold as a miss (``eco_hold_floor`` in its settings; the block and
the ECO of release 1.1 keep 0), and repairs it to the 5 ps hold margin as before.
A fresh clone of c3adae2, built with ``make gds views THREADS=8``, ``make nonref-build`` and ``make
fast-gds fast-views`` (23:13 to 23:30), gave every layout's ``final.def`` and ``final.v`` as released:
78bee3c1… and 82bf9e5a… for release 1.0.1, 84a8478e… and 1b26ae1c… (synthesis 32f66012…) for
release 1.1, 4134d178… and 735ed28e… for the grade, and every file of ``views/``, ``views_nonref/``
and ``views_fast/`` equal to the committed one. The grade's ``func`` pass found nothing to repair
(worst hold +6.3 ps at FF), so the sign-offs and release runs of the three releases stand for
c3adae2. A scratch ``func`` pass on the same routed layout with the floor at 7 ps counted 10 hold
ends and added nine cells, so the setting is read.

Whole sign-off of the third run
-------------------------------

``taskset -c 0-13 signoff run signoff/babbler_vlc_fast.toml -j 14 --record`` on the third run's
layout at 5dcef90 (``final.def`` SHA-256 4134d178…, ``final.v`` 735ed28e…), with the views of
``make fast-views-update`` in place, 18:42:29 to 19:33:10 (50 min 41 s). Every check passed, and the
run wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  bench        16 of 16 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  crossings    11 of 11 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  grid         7 of 7 items passed, 811 s
   PASS  lvs          7 of 7 items passed, 1084 s
   PASS  rtl          7 of 7 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1271 s
   PASS  macros       15 of 15 items passed, 1459 s
   PASS  electrical   19 of 19 items passed, 1576 s
   PASS  parasitics   3 of 3 items passed, 1582 s
   PASS  slack        54 of 54 items passed, 1588 s
   PASS  corners      14 of 14 items passed, 1588 s
   PASS  power        4 of 4 items passed, 1790 s
   PASS  exceptions   3 of 3 items passed, 2552 s
   PASS  clocks       24 of 24 items passed, 2553 s
   PASS  constrained  26 of 26 items passed, 2553 s
   PASS  sdc          33 of 33 items passed, 2554 s
   PASS  ir           2 of 2 items passed, 2725 s
   PASS  routing      6 of 6 items passed, 3017 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mb_window_cycles=29989 synth_cells=82169 die_area_um2=69695 core_area_um2=67371 cell_area_um2=14011 wire_length_um=9.0816e+05 power_mw=184.8 period_ns=0.9077 setup_slack_ns=0.054492 hold_slack_ns=0.00564 timed_endpoints=1.1061e+05 exceptions=11 excepted_endpoints=254 max_delays_ns=0.9077 core_aspect=1.6
   SIGNOFF PASS babbler_vlc_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +54.5
     - +178.2
     - +217.2
   * - hold slack, every mode (ps)
     - +20.7
     - +10.9
     - +5.6
   * - mean ``clk`` arrival at the registers (ps)
     - 252.7
     - 197.9
     - 167.4

The worst hold end at FF is now the address of a header context memory (``u_header.ctx_addr[5]`` to
``g_ctx[2].u_ctx_mem``), where the second run's was a ``q_data`` input.
Power on the workload at 907.7 ps is 184.8 mW at SS (160.6 mW of it the SRAMs' stated powers, 6.8 mW
the clock tree), against 163.9 mW for release 1.0.1 at 1021 ps. Leakage is 3.28 mW, 2.71 mW of it in
the SRAMs: the 4,614 SLVT cells (4.77% of the cells) leak 0.29 mW of the standard cells' 0.57 mW
(``power/instances.tsv`` of the run, summed by threshold voltage). The static IR drop is 1.98% on VDD
(12.5 mV) and 1.83% on VSS (11.5 mV), both at the header memory ``g_hdr[1]``, against 3% per rail.

``make fast-check-own`` at 5dcef90 on the same layout (18:44 to 18:46):

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - speed grade
   * - scan shift, 17 chains
     - every bit
     - passed
   * - scan capture
     - every register compared
     - 16,144 of ``clk`` and 264 of ``sys_clk``, 0 wrong
   * - clock insertion, ``clk``
     - 350 ps
     - 245.8 to 315.9 ps
   * - clock skew, ``clk``
     - 80 ps
     - 70.2 ps
   * - spread at the port registers
     - 30 ps
     - 6.5 ps
   * - hold buffers
     - 10% of the cell area
     - 3.24% (5,494 buffers and 8 delay cells)
   * - SLVT share
     - 25% of the cells
     - 4.77% (4,614 of 96,630)
   * - reset from X
     - control outputs known
     - passed on the RTL and on the grade's final netlist

The clock figures are measured on the layout's own SPEF, which is now sign-off's extraction; the
second run's 55.1 ps of skew was measured on the router's. This layout is release 1.2: a
clean-clone ``make signoff`` with ``--record`` at 7601458 built it again with the same ``final.def``
and ``final.v``, signed it off beside releases 1.0.1 and 1.1 with the same figures, and ``signoff run
--release`` judged it (record *Releases*, section Release 1.2).

The grade's routed layout by unit is ``babbler_vlc_fast_routed.png`` (``make fast-picture``,
described in *Routed layout picture*, section Speed grade).

Releases 1.0.1 and 1.1 unchanged
--------------------------------

The grade's changes touch files that the block's flow reads as well (the shared constraints, the
route, ECO and views scripts, the tool settings). After them the block and its ECO were rebuilt in
one clone with ``make gds views THREADS=8`` and ``make nonref-build``, each rerunning every stage
whose inputs had changed, and compared with the released files:

.. list-table::
   :header-rows: 1

   * - commit
     - stages run again
     - ``final.def``, ``final.v`` of release 1.0.1
     - ``final.def``, ``final.v`` of the ECO
     - views
   * - 703f396 (18:15 to 18:28)
     - every stage from synthesis
     - 78bee3c1…, 82bf9e5a…
     - 84a8478e…, 1b26ae1c…
     - every file of ``views/`` and ``views_nonref/`` equal
   * - 8214474 (19:35 to 19:47)
     - route, ECO, views
     - 78bee3c1…, 82bf9e5a…
     - 84a8478e…, 1b26ae1c…
     - equal
   * - 1989cc4 (20:03 to 20:10)
     - ECO
     - 78bee3c1…, 82bf9e5a…
     - 84a8478e…, 1b26ae1c…
     - equal

These are the checksums that ``runs/release.rst`` records for both releases. The commits after
1989cc4 change documents, the picture targets and the pending list only.
