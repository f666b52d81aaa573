Releases
========

Release 1.3
-----------

Release 1.3 is the power derivative ``babbler_vlc_lp`` of release 1.0.1, at 979.2 MHz (1.021 ns) in
the outline and with the pins of release 1.0.1. It is judged on locked limits that are those of
``babbler_vlc`` with one goal added, at most 120 mW at SS on the workload at 1,021 ps, against
163.9 mW for release 1.0.1. It is not signed off yet. When its run is made, its commands, verdicts,
checksums and results are entered here and in the column of release 1.3 in *BABBLER-VLC*, section
Results.

Release 1.2
-----------

Release 1.2 is the speed grade ``babbler_vlc_fast``: the function of release 1.0.1 (the RTL of
5b9fb64) at 1,101.6 MHz (907.7 ps), a layout of its own in the outline and with the pins of release
1.0.1, built by ``make fast-gds`` with the constraints in ``constraints/babbler_vlc_fast/`` and the
settings in ``flow/babbler_vlc_fast/``, and judged by ``signoff/babbler_vlc_fast.toml`` on the locked
limits of the grade. One ``make signoff`` builds and signs off it beside releases 1.0.1 and 1.1.

The grade is for parts that code eighteen 1080p30 streams. Its mode constraints change only the core
period, and the port budgets stay release 1.0.1's in nanoseconds. Synthesis runs at the new period
with SLVT cells allowed, the flow's parasitics are extracted by sign-off's extractor, and the layout
is built in ``build/babbler_vlc_fast``. Its LEF and pin table equal release 1.0.1's byte for byte, and
its Liberty models and chain table are in ``views_fast/``. The reading of release 1.0.1 at the new
period, the plan, the calibration of the extraction and the grade's runs are in record *Speed grade
babbler_vlc_fast*, and its routed layout by unit is ``runs/babbler_vlc_fast_routed.png``.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every row comes from the ``make signoff`` at 7601458 below: the grade's sign-off, and for the rows
whose check names a ``make check-`` target, its ``make fast-check-own``. The figures equal those of the
grade's first recording sign-off at 5dcef90 (record *Speed grade babbler_vlc_fast*, section Whole
sign-off of the third run), which also gives the leakage of the same layout, 3.28 mW. Figures that
rest on the SRAM abstracts are estimates (section Release 1.0.1).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - speed grade
     - check
   * - setup slack at SS, ``func``
     - >= 0 at 907.7 ps
     - +54.5 ps
     - ``slack``
   * - hold slack at FF, every mode
     - >= 0
     - +5.6 ps
     - ``slack``
   * - LEF and pin table
     - release 1.0.1's, byte for byte
     - equal
     - ``make fast-views``, ``rebuilt``
   * - port budgets
     - release 1.0.1's in ns
     - met in every mode
     - ``sdc``, ``slack``
   * - clock insertion, skew
     - 350 ps, 80 ps
     - 245.8 to 315.9 ps, 70.2 ps
     - ``make check-clocks``
   * - port registers around the mean arrival
     - 30 ps
     - 6.5 ps
     - ``make check-clocks``
   * - hold buffers, SLVT share
     - under 10% of cell area, at most 25% of cells
     - 3.24%, 4.77%
     - ``make check-cells``
   * - signal layers
     - M1 to M7
     - M2 to M7
     - ``routing``
   * - static IR drop at SS, per rail
     - 3%
     - 1.98% VDD, 1.83% VSS
     - ``ir``
   * - power, workload at 907.7 ps, SS
     - none
     - 184.8 mW (release 1.0.1: 163.9 mW at 1021 ps)
     - ``power``
   * - sustained throughput, 128 macroblocks
     - at most 32,000 cycles
     - 29,989 cycles
     - ``bench`` (``test=workload``)
   * - scan shift and capture at 100 MHz
     - every chain, every register
     - 17 chains, 16,408 registers, 0 wrong
     - ``make check-scan``, ``slack`` in ``shift`` and ``capture``
   * - reset from X
     - control outputs known
     - passed on the RTL and the final netlist
     - ``make check-reset-x``
   * - cells after synthesis, placed
     - ceiling 166,000
     - 82,169, 96,630
     - ``size``, ``placement``

Runs of release 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - where
     - started, ended (UTC)
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - fresh clone of 7601458 beside the locked limits
     - 2026-12-21 20:35:10, 22:09:17
     - 94 min 7 s
     - ``SIGNOFF PASS babbler_vlc: 29 passed; not applicable: frozen, antenna, levels, faults,
       record``, ``SIGNOFF PASS babbler_vlc_nonref: 30 passed; not applicable: antenna, levels, faults,
       record`` and ``SIGNOFF PASS babbler_vlc_fast: 29 passed; not applicable: frozen, antenna,
       levels, faults, record``, then ``check-own: no check failed`` on each of the three layouts
   * - ``taskset -c 0-13 signoff run signoff/babbler_vlc_fast.toml --release -j 14 --out
       build/signoff/release_fast``
     - the same clone, moved on to 93ea291, whose one commit after 7601458 changes the grade's run
       record and the text of one pending row
     - 2026-12-21 22:21:51, 22:54:37
     - 32 min 46 s
     - ``SIGNOFF PASS babbler_vlc_fast: 30 passed; not applicable: frozen, antenna, levels,
       faults``
   * - ``bash .ci/run`` with an empty ``HOME``
     - fresh clone of 93ea291
     - 2026-12-21 22:57:22, 23:02:43
     - 5 min 21 s
     - ``16 passed, 0 failed``

The first command built release 1.0.1 from the RTL with its GDS and views (20:35 to 20:40), the ECO
of release 1.1 on its final layout with its GDS and views (to 20:45), and the speed grade from the
RTL with its GDS and views (20:45 to 20:54). It then ran the sign-offs of the two releases side by
side, each on seven cores of its own (``taskset``; 20:54 to 21:32), the grade's sign-off on fourteen
cores after them (21:32 to 22:04), since three side by side need more memory than the machine's 47 GB
(the pair peaked at 45.6 GB, by a memory log of this run), and last the
own checks of the three layouts (``check-own``, ``check-own-nonref``, ``fast-check-own``). The
``runs/signoff.csv`` that it wrote equals the committed one byte for byte: the rows of all three
configurations came out as the earlier recording runs wrote them. Every file of ``views/``,
``views_nonref/`` and ``views_fast/`` that it built equals the committed one, and the grade's abstract
and pin table equal release 1.0.1's.

The own checks on the grade's layout (``make fast-check-own`` within the first command):

.. code-block:: text

   SHIFT PASS  0 of 17 chains wrong
   CAPTURE clk     PASS  16144 registers compared, 0 wrong; 0 of 16178 positions X
   CAPTURE sys_clk PASS  264 registers compared, 0 wrong; 0 of 292 positions X
   SCAN PASS  17 chains shift, 16408 registers capture
   clk: 16178 flops, 21 SRAM clock pins
     insertion 245.8 to 315.9 ps (limit 350.0), register mean 272.8
     skew 70.2 ps (limit 80.0)
     port registers: 454, spread around the mean 6.5 ps (limit 30.0) at u_nal_writer.skid_data[58]$_DFFE_PP_
   sys_clk: 292 flops, 0 SRAM clock pins
     insertion 79.1 to 81.8 ps (limit 350.0), register mean 80.4
     skew 2.7 ps (limit 80.0)
   CLOCKS PASS
   standard cells: 96630, 14011.0 um2 (without taps, fill, decap and macros)
   hold buffers: 5494 named hold*, 454.0 um2; other delay cells: 8, 0.5 um2; together 3.24% of the area (limit 10%)
   SLVT cells: 4614, 4.77% of the cells (limit 25%), 450.8 um2
   CELLS PASS
   RESET-X PASS  control outputs known in reset and for 64 sys_clk cycles after it   (RTL)
   RESET-X PASS  control outputs known in reset and for 64 sys_clk cycles after it   (final netlist)
   check-own: no check failed

The release run applies the release bars and compares the run's
figures with ``runs/signoff.csv`` (``record``, 17 of 17 items). Its report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  bench        16 of 16 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    11 of 11 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 378 s
   PASS  grid         7 of 7 items passed, 406 s
   PASS  placement    4 of 4 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  drc          3 of 3 items passed, 792 s
   PASS  rtl          7 of 7 items passed, 812 s
   PASS  macros       15 of 15 items passed, 941 s
   PASS  parasitics   3 of 3 items passed, 1006 s
   PASS  electrical   19 of 19 items passed, 1006 s
   PASS  slack        54 of 54 items passed, 1011 s
   PASS  corners      14 of 14 items passed, 1011 s
   PASS  power        4 of 4 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1656 s
   PASS  exceptions   3 of 3 items passed, 1686 s
   PASS  constrained  26 of 26 items passed, 1686 s
   PASS  clocks       24 of 24 items passed, 1686 s
   PASS  sdc          33 of 33 items passed, 1687 s
   PASS  routing      6 of 6 items passed, 1952 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mb_window_cycles=29989 synth_cells=82169 die_area_um2=69695 core_area_um2=67371 cell_area_um2=14011 wire_length_um=9.0816e+05 power_mw=184.8 period_ns=0.9077 setup_slack_ns=0.054492 hold_slack_ns=0.00564 timed_endpoints=1.1061e+05 exceptions=11 excepted_endpoints=254 max_delays_ns=0.9077 core_aspect=1.6
   SIGNOFF PASS babbler_vlc_fast: 30 passed; not applicable: frozen, antenna, levels, faults

SHA-256 of the files of release 1.2 that the first command built and the release run judged:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/babbler_vlc_fast/babbler_vlc.gds`` (192,430,292 bytes)
     - ``dbdfefedb8b7aa043dba08a43243a5e782e56b88e39122d5835f695127710cbd``
   * - ``build/babbler_vlc_fast/final.def``
     - ``4134d178e10a7f6b34f792273678e535f567d57559be8261e4a77d42a59f30ac``
   * - ``build/babbler_vlc_fast/final.v``
     - ``735ed28e9520a75721e9171a3efe333188d7787c69573ece1364bb7d2ac279ce``
   * - ``build/views_fast/babbler_vlc.lef``, equal to ``views/babbler_vlc.lef``
     - ``c183c0eab061d12fcf4ae30785b2f18e2dcbec4c3cf76343e50240b6bffda074``
   * - ``views_fast/babbler_vlc_ss.lib``
     - ``153cc523815f2eb08781f6447199e937fc242f75f3d3d3c3f61ebd778fe2bfc3``
   * - ``views_fast/babbler_vlc_tt.lib``
     - ``5b00bc21edbd94fbf136f4b6f5f67d30438d25c1cb4cac945b55ec00ee9cfd00``
   * - ``views_fast/babbler_vlc_ff.lib``
     - ``346c8c8181a3fe7e2a28f565b7d52e22ca380fc13042fe96e14503289e58a5d8``
   * - ``views_fast/babbler_vlc_chains.rst``
     - ``7222b9116be6d0857b4ca15952b5ac63c6b1cb3358265674b9badba75ceaf625``

The grade's ``final.def`` and ``final.v`` equal those of the third run and of its whole sign-off at
5dcef90 (record *Speed grade babbler_vlc_fast*). In the same build, releases 1.0.1 and 1.1 kept their
checksums below: ``final.def`` 78bee3c1… and ``final.v`` 82bf9e5a… of release 1.0.1, ``final.def``
84a8478e…, ``final.v`` 1b26ae1c… and synthesis 32f66012… of the ECO; their GDS files
(368d989e… and e6382973…) differ from the earlier builds' only as the cell header dates do.

Closed for release 1.2: the whole sign-off of the grade in three modes at SS, TT and FF, the own
checks of its layout (scan shift and capture, clock insertion and skew, port registers, hold buffers,
SLVT share, reset from X on the RTL and the final netlist), its views with their comparison and the
abstract equal to release 1.0.1's, the sign-offs and own checks of releases 1.0.1 and 1.1 in the same
run, CI. Open, as ``open:`` rows of ``signoff/pending`` that no check reads: the items of releases
1.0.1 and 1.1 below, which hold for the grade alike, and ``open:fast-hold-reading``: the flow reads
the worst FF hold 0.7 ps above sign-off, from the router's timer on the clock net of an SRAM, so an
end that the flow sees within 0.7 ps of zero could pass the flow and miss at sign-off (record *Speed
grade babbler_vlc_fast*, section Third run). After the release, c3adae2 made the grade's ECO repair
every end that the flow reads under 1 ps (the largest difference over every end within 60 ps was
0.87 ps, and the worst end reads +6.3 ps in the flow against +5.6 ps at sign-off, at FF). A fresh
clone of c3adae2 built all three layouts with the checksums above and every view equal to the
committed one, so this record stands for c3adae2 as well. The floor rests on that one layout's
comparison.

Release 1.1
-----------

Release 1.1 of ``babbler_vlc`` is release 1.0.1 with the functional ECO ``nonref``: the layout that
``make nonref-build`` makes on the final database of release 1.0.1, with the patched RTL of
``eco/nonref/rtl.patch`` on the frozen RTL of 5b9fb64. Its sign-off configuration is
``signoff/babbler_vlc_nonref.toml``. One ``make signoff`` builds and signs off both releases.

The ECO lets the encoder core mark P pictures as non-reference: header byte 0x01, no
dec_ref_pic_marking in the slice header, and the slice-size rule on the shorter header
(*BABBLER-VLC interface*, section Header record). It was made on the final database of release 1.0.1
with 41 cells added, 12 removed and 30 resized in place, none moved and 210 nets routed again, and the
ports, pins, outline and every other cell were held. The change itself, its review, patches and
record are in ``eco/nonref/`` and in record *ECO nonref on the released layout*.

Release 1.0.1 stays buildable and signed off. ``make`` and ``make gds`` rebuild it, and ``make
signoff`` signs it off beside the ECO. The abstract and pin table of the ECO layout equal release
1.0.1's byte for byte, so ``views/`` serves both releases at the pins, and ``views_nonref/`` holds the
Liberty models and chain table of release 1.1.

Targets and results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from the first ``make signoff`` at 6987fb3 below: the two sign-offs, the own checks
on each final layout and the bench at the same commit (record *Sign-off*, section Sign-off of release
1.1). The arrival of the new register's clock comes from ``make check-clocks`` with
``CLOCK_REGISTERS="u_header.info_non_ref*"`` at ca80934 on the same ECO layout. Figures that rest on
the SRAM abstracts are estimates (section Release 1.0.1).

.. list-table::
   :header-rows: 1

   * - target
     - limit or ECO goal
     - release 1.0.1
     - release 1.1
     - check
   * - setup slack at SS, ``func``, ``shift``, ``capture``
     - >= 0; ECO at most 10 ps below the release (>= 43.7 ps)
     - +53.7, +248.3, +333.9 ps
     - +51.9, +248.3, +333.8 ps
     - ``slack``, ``goals``
   * - hold slack at FF, every mode
     - >= 0; ECO as released (>= 8.5 ps)
     - +8.7 ps
     - +8.7 ps
     - ``slack``, ``goals``
   * - cells added, removed, nets routed again
     - at most 60, 20, 300
     -
     - 41, 12, 210 (30 resized, 0 moved)
     - ``frozen``, ``goals``
   * - frozen ports, pins, pin order, outline, placement
     - unchanged but the 12 swept cells
     -
     - 6 of 6 items
     - ``frozen``
   * - clock insertion, skew
     - 350 ps, 80 ps
     - 244.6 to 312.4 ps, 67.8 ps
     - 244.6 to 312.4 ps, 67.8 ps; the new register at 278.3 ps, 2.5 ps
       above the mean
     - ``make check-clocks``
   * - port registers around the mean arrival
     - 30 ps
     - 8.4 ps
     - 8.4 ps
     - ``make check-clocks``
   * - hold buffers, SLVT share
     - under 10% of cell area, at most 25% of cells
     - 2.56%, 0%
     - 2.56% (4,232 buffers and 10 delay cells, as released), 0%
     - ``make check-cells``
   * - sustained throughput, 128 macroblocks
     - at most 32,000 cycles
     - 29,989 cycles
     - 29,989 cycles
     - ``bench`` (``test=workload``)
   * - cells after synthesis, placed
     - ceiling 100,000
     - 83,031, 96,079
     - 83,419, 96,108
     - ``size``, ``placement``
   * - power, static IR drop at SS
     - 3% per rail
     - 163.9 mW, 1.76% / 1.62% (estimates)
     - 164.0 mW, 1.76% / 1.62% (estimates)
     - ``power``, ``ir``
   * - DRC, LVS
     - clean
     - clean
     - clean
     - ``drc``, ``lvs``
   * - scan
     - 17 chains, every flop
     - 16,470 flops; 16,408 registers capture
     - 16,471 flops, chain 8 at 1,012 with the new register and its
       inverter; 16,409 registers capture
     - ``make check-scan``
   * - reset from X
     - no control output unknown
     - none, RTL and synthesized netlist
     - none, patched RTL and ECO netlist
     - ``make check-reset-x``
   * - RTL coverage
     - 90% of lines and branches
     - 99.4%, 98.9%
     - 99.5%, 99.0%
     - ``coverage``
   * - mutants caught
     - 85% of 30, 70% of 20 in control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 on the patched RTL; the same survivors 3, 19
       and 109
     - ``mutants``
   * - equivalence
     - proved
     - final netlist equal to the synthesized one and to the RTL
     - ECO netlist equal to the patched synthesis and to the patched RTL
     - ``equiv``, ``rtl``
   * - views
     - rebuilt equal; no model arc optimistic by more than 0.5 ps
     - as committed
     - LEF and pin table equal to release 1.0.1's; Liberty within 0.19 ps
       of release 1.0.1's and passing their comparison with the block
     - ``rebuilt``, ``make views-nonref``, ``make views-nonref-diff``

Runs of release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - where
     - started, ended (UTC)
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - fresh clone of 6987fb3 beside the locked limits
     - 2026-12-21 10:07:48, 12:01:25
     - 113 min 37 s
     - ``SIGNOFF PASS babbler_vlc: 29 passed; not applicable: frozen, antenna, levels, faults,
       record`` and ``SIGNOFF PASS babbler_vlc_nonref: 30 passed; not applicable: antenna, levels,
       faults, record``, then ``check-own: no check failed`` on each layout
   * - ``taskset -c 0-13 signoff run signoff/babbler_vlc_nonref.toml --release -j 14 --out
       build/signoff/release_nonref``
     - the same clone, moved on to ca80934, which adds the ``runs/signoff.csv`` that the first
       command wrote
     - 2026-12-21 12:04:40, cut off at about 12:40
     - 
     - none: the machine stopped with 14 checks passed and none failed, and the build folder was lost
   * - ``make signoff THREADS=8``
     - fresh clone of 82f0db3 beside the locked limits
     - 2026-12-21 13:05:21, 15:37:53
     - 152 min 32 s
     - ``SIGNOFF PASS babbler_vlc: 30 passed; not applicable: frozen, antenna, levels, faults`` and
       ``SIGNOFF PASS babbler_vlc_nonref: 31 passed; not applicable: antenna, levels, faults``, then
       ``check-own: no check failed`` on each layout
   * - ``taskset -c 0-6 signoff run signoff/babbler_vlc_nonref.toml --release -j 7 --out
       build/signoff/release_nonref``
     - the same clone
     - 2026-12-21 15:38:09, cut off at about 16:40
     - 
     - none: the machine stopped again with 22 checks passed (``drc`` the last) and none failed,
       and the build folder was lost
   * - ``make gds views THREADS=8``, then ``make nonref-build``
     - fresh clone of 29bcaa9 beside the locked limits
     - 2026-12-21 16:47, 16:58:52
     - 12 min
     - every checksum below equal, and every file of ``views/`` and ``views_nonref/`` equal to the
       committed one
   * - ``taskset -c 0-6 signoff run signoff/babbler_vlc_nonref.toml --release -j 7 --out
       build/signoff/release_nonref``
     - the same clone
     - 2026-12-21 16:59:16, 18:03:58
     - 64 min 42 s
     - ``SIGNOFF PASS babbler_vlc_nonref: 31 passed; not applicable: antenna, levels, faults``
   * - ``bash .ci/run`` with an empty ``HOME``
     - fresh clone of 6987fb3
     - 2026-12-21 09:52, 10:07
     - 15 min 27 s
     - ``16 passed, 0 failed``

The first command ran the two sign-offs side by side, each on seven cores of its own (``taskset``),
after the flow of release 1.0.1, its views, the patched sources and synthesis, the layout ECO, its GDS
and its views. Both timed the modes ``func``, ``shift`` and ``capture`` at SS, TT and FF (slack 54 of
54 items each). The ECO's sign-off judged ``frozen`` with 6 of 6 items. The netlist of the ECO layout
was proved equal to the synthesis of the patched RTL (``equiv``) and to the patched RTL itself
(``rtl``), and the non-reference pictures of the ``nonref`` case decode in the conformance check
(``make nonref-conformance``, in the CI run of 6987fb3). The ``runs/signoff.csv`` of the first command
kept the rows of ``babbler_vlc`` as they were and added those of ``babbler_vlc_nonref``. The machine
stopped during the release run that followed, and the build folder went with it, so the whole sequence
was repeated on a fresh clone of 82f0db3, whose commits after 6987fb3 change only documents, the
pending list and ``runs/signoff.csv``. In the repeat the ``record`` check held the figures of both
configurations to the rows that the first command wrote (17 of 17 items each), and ``frozen`` was
judged on the ECO layout. The release run of ``babbler_vlc`` was not repeated: both clean clones give
that configuration's ``final.def`` and ``final.v`` the SHA-256 that release 1.0.1 records below, so
its release run at e799102 stands for the same layout. The release run of the ECO that followed was
cut off by a second machine stop. It was then made on a fresh clone of 29bcaa9, whose commits after
82f0db3 add the speed grade's files and plumbing and leave the builds of both releases as they were:
``make gds views`` and ``make nonref-build`` on that clone gave the ``final.def``, ``final.v`` and
synthesis checksums that both ``make signoff`` runs gave, and views equal to the committed ones, so
the release run judged the layout that the two whole sign-offs passed. The release run, in part:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  structure    7 of 7 items passed, 152 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    11 of 11 items passed, 438 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  frozen       6 of 6 items passed, 789 s
   PASS  grid         7 of 7 items passed, 1094 s
   PASS  lvs          7 of 7 items passed, 1419 s
   PASS  placement    4 of 4 items passed, 1612 s
   PASS  gatesim      24 of 24 items passed, 1753 s
   PASS  rtl          7 of 7 items passed, 1765 s
   PASS  macros       15 of 15 items passed, 2271 s
   PASS  power        4 of 4 items passed, 2396 s
   PASS  electrical   19 of 19 items passed, 2434 s
   PASS  parasitics   3 of 3 items passed, 2437 s
   PASS  slack        54 of 54 items passed, 2450 s
   PASS  corners      14 of 14 items passed, 2450 s
   PASS  mutants      2 of 2 items passed, 3013 s
   PASS  drc          3 of 3 items passed, 3039 s
   PASS  ir           2 of 2 items passed, 3410 s
   PASS  exceptions   3 of 3 items passed, 3459 s
   PASS  clocks       24 of 24 items passed, 3460 s
   PASS  constrained  26 of 26 items passed, 3460 s
   PASS  sdc          33 of 33 items passed, 3461 s
   PASS  routing      6 of 6 items passed, 3853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mb_window_cycles=29989 synth_cells=83419 die_area_um2=69695 core_area_um2=67371 cell_area_um2=13828 wire_length_um=8.954e+05 power_mw=163.96 period_ns=1.021 setup_slack_ns=0.051868 hold_slack_ns=0.008712 timed_endpoints=1.1061e+05 exceptions=11 excepted_endpoints=254 max_delays_ns=1.021 core_aspect=1.6
   SIGNOFF PASS babbler_vlc_nonref: 31 passed; not applicable: antenna, levels, faults

SHA-256 of the files of release 1.1 that both ``make signoff`` runs and the release run's build made
(the GDS of each run):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/babbler_vlc_nonref_layout/babbler_vlc.gds`` (190,442,476 bytes), at 6987fb3
     - ``206fbc02c2ed29f90fff36e6674f52ad18ffa2fed47f391ebf1ae3b9690412e9``
   * - the same, at 82f0db3 (190,442,476 bytes)
     - ``ae5a6dc94d1fa8563115a37818b1f05df3a922da1b837e0aac24279fac4a46d8``
   * - the same, at 29bcaa9 (190,442,476 bytes), judged by the release run
     - ``8803ac0965b67efc99a3540d6199a73cb9dd34552695dc691d2050081ccb6521``
   * - ``build/babbler_vlc_nonref_layout/final.def``
     - ``84a8478ed824149c08205d4bda63f4c46e5482d2eb91e5de7792cb7f89de8425``
   * - ``build/babbler_vlc_nonref_layout/final.v``
     - ``1b26ae1c73a705d21c557e81dfa3f65ec40a94deb21ce28a3b3287c5d95ffb7b``
   * - ``build/nonref_synth/synth.v`` (``files.synth``)
     - ``32f66012debf3af956f2f233b030b6fa8be6a1edfa6103a4e6310fbdda60d85c``
   * - ``views/babbler_vlc.lef``, as release 1.0.1
     - ``c183c0eab061d12fcf4ae30785b2f18e2dcbec4c3cf76343e50240b6bffda074``
   * - ``views_nonref/babbler_vlc_ss.lib``
     - ``3e5ed881cf8efffe4fc15b2c878c698b13a53ae1a2e049ce6741dc86e017350f``
   * - ``views_nonref/babbler_vlc_tt.lib``
     - ``a834492c270c08745d6a76ba059267fa36e46e9d34332de4cc8e8cb9a004c09c``
   * - ``views_nonref/babbler_vlc_ff.lib``
     - ``3d8e4fb37a55060a5e067c313b6215971d4f1532d915cc07e87aec242759779d``
   * - ``build/babbler_vlc/final.def``, release 1.0.1
     - ``78bee3c1db3ef2b90a3561575513d097e611765df107c49903a8110af473ccd3``
   * - ``build/babbler_vlc/final.v``, release 1.0.1
     - ``82bf9e5afca21e84bfe4b0e6e9b1db81e2e66d8db97c1426e9e0a95915559107``

The ECO's ``final.def``, ``final.v`` and synthesis equal those of the ECO layout of bbd1db6, built
with the same four threads, on which the scratch runs of the ECO record were made, and the abstract
and Liberty files that the run built equal the committed ones byte for byte. The GDS
checksum changes with the dates in the cell headers.

Closed for release 1.1: every check of both whole sign-offs in three modes with ``frozen`` judged,
the own checks of both layouts, the ECO's five goals, its views with their comparison, the test gaps
of P(n) = ``MTU`` + 1, the word-boundary pair and ``mb_kind`` 7, CI. Open, as ``open:`` rows of
``signoff/pending`` that no check reads: the items of release 1.0.1 below, which hold for the ECO
layout alike, and a whole picture with a slice at first_mb_in_slice 65,535, which the bench does not
run. Such a picture takes about six minutes of bench time against 17 s for the twelve sign-off runs,
and the NAL writer's header for 0 to 16 leading zeros is checked on that unit alone. The other points
that the bench does not cover are listed in *BABBLER-VLC verification*, section Non-reference P
pictures.

Release 1.0.1
-------------

Release 1.0.1 of ``babbler_vlc`` is the layout that ``make signoff`` builds from commit c349955. Its
RTL is the frozen RTL of 5b9fb64. It differs from release 1.0 by the capture mode and the ECO stage's
capture pass (207 hold buffers on the paths between the two clocks), by Liberty models whose reset
setup arcs are lifted to the block's bound, and by the ``STATUS`` sweep in the bench.

These changes close three gaps of the hand-off of release 1.0 (*BABBLER-VLC design review*, section
Hand-off). The scan capture cycle is constrained and timed as a third mode, and the ECO stage repairs
the hold of the paths between the two clocks that it adds. The Liberty models are never optimistic
against the block under the derates that the integration notes give, and ``make views`` fails
otherwise. The bench produces an event and a write-one-to-clear of the same ``STATUS`` bit in one
cycle. Release 1.0 was built from aa74eb3 and is superseded.

A later RTL change names, in its commit, the report line, review finding or failing test that asks
for it. The block is one level, so flat timing is the block's own timing. The views that chip
integration takes are in ``views/``, and the notes on them are *BABBLER-VLC integration notes*.

Targets and results of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from the one ``make signoff`` at c349955 below: the whole sign-off, the own checks
on the same layout (``make check-own``) and the bench at the same commit (record *Sign-off*, section
Sign-off of release 1.0.1). The SRAMs are abstracts with one typical Liberty view, derated in the
constraints (0.90 early and 1.10 late on delays, 1.10 on setup checks), so the figures marked
*estimate* rest on them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - check of ``make signoff`` at c349955
   * - core clock at SS, TT and FF, modes ``func``, ``shift`` and
       ``capture``
     - setup and hold slack >= 0
     - all 54 slack items pass: +53.7 ps setup at SS, +8.7 ps hold at FF
       (estimate on the SRAM paths); capture +333.9 ps setup at SS
     - ``slack``
   * - clock insertion, skew
     - 350 ps, 80 ps
     - 244.6 to 312.4 ps, 67.8 ps across every flop and SRAM clock pin
     - ``make check-clocks``
   * - port registers around the mean arrival
     - 30 ps (``q_``, ``m_axis_``); sign-off 51.05 ps
     - 8.4 ps; 27.4 ps with the scan chain ends
     - ``make check-clocks``; ``clocks``
   * - hold buffers
     - under 10% of cell area
     - 2.56% (4,232 buffers and 10 delay cells)
     - ``make check-cells``
   * - SLVT share
     - at most 25% of cells
     - 0%
     - ``make check-cells``
   * - sustained throughput, 128 macroblocks
     - at most 32,000 cycles
     - 29,989 cycles
     - ``bench`` (``test=workload``)
   * - cells
     - planned 50,000 (corrected to 83,000), ceiling 100,000
     - 83,031 after synthesis, 96,079 placed
     - ``size``, ``placement``
   * - die, core aspect
     - at most 69,700 um2, 1.58 to 1.62
     - 69,695 um2 (332.64 x 209.52 um), 1.6
     - ``goals``
   * - signal layers
     - M1 to M7
     - M2 to M7, power on M8 and M9
     - ``routing``
   * - static IR drop at SS
     - 3% per rail
     - 1.76% on VDD, 1.62% on VSS (estimate), at 163.9 mW (estimate)
     - ``ir``, ``power``
   * - DRC, LVS
     - no rule beyond a stock block's; clean
     - no marker beyond the stock rules; LVS clean, the SRAMs as black
       boxes
     - ``drc``, ``lvs``
   * - scan
     - 17 chains, every flop
     - 17 chains shift bit by bit, 16,470 flops; one capture cycle
       captures what the netlist computes at 16,408 of them
     - ``make check-scan``
   * - reset from X
     - no control output unknown
     - none, in the RTL and the synthesized netlist
     - ``make check-reset-x``
   * - RTL coverage
     - 90% of lines and branches
     - 99.4% of lines, 98.9% of branches
     - ``coverage``
   * - mutants caught
     - 85% of 30, 70% of 20 in control logic
     - 28 of 30, 19 of 20
     - ``mutants``
   * - equivalence
     - proved
     - final netlist equal to the synthesized one and to the RTL
     - ``equiv``, ``rtl``
   * - views
     - rebuilt equal to the committed ones; no model arc optimistic by
       more than 0.5 ps
     - LEF, three Liberty models, pin and chain tables equal; the models
       pass their comparison with the block at SS, TT and FF
     - ``rebuilt``, ``make views`` (``VIEWS PASS``, ``compare ... PASS``)

The protocol models (``make model``, *Slice protocol model check*) found no error at commit fcb4ea0.
They do not read the RTL and were not run again.

Runs of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - where
     - started, ended (UTC)
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - fresh clone of c349955 beside the locked limits
     - 2026-12-21 05:11:18, 06:48:00
     - 96 min 42 s
     - ``SIGNOFF PASS babbler_vlc: 29 passed; not applicable: frozen, antenna, levels, faults,
       record``, then ``check-own: no check failed``
   * - ``signoff run signoff/babbler_vlc.toml --release -j 8 --out build/signoff/release``
     - the same clone, moved on to e799102, which adds the ``runs/signoff.csv`` that the first
       command wrote
     - 2026-12-21 06:49:35, 08:15:48
     - 86 min 13 s
     - ``SIGNOFF PASS babbler_vlc: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``bash .ci/run`` with an empty ``HOME``
     - fresh clone of c349955
     - 2026-12-21 05:11, 05:25
     - 13 min 36 s
     - ``14 passed, 0 failed``
   * - ``bash .ci/run`` with an empty ``HOME``
     - fresh clones of a15caa8, fe9552e and 880bd8f
     - 2026-12-21 07:00, 08:16 and 08:36
     - 16 min 45 s, 11 min 2 s, 10 min 36 s
     - ``14 passed, 0 failed`` each

Both sign-off runs timed the modes ``func``, ``shift`` and ``capture`` at SS, TT and FF (slack 54 of
54 items). The commits between c349955 and e799102 change documents, records, the views record, the
tools notes and files of the ECO ``nonref`` that the default build does not read. The release run's
report, in part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  crossings    11 of 11 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 1588 s
   PASS  gatesim      24 of 24 items passed, 2026 s
   PASS  rtl          7 of 7 items passed, 2291 s
   PASS  slack        54 of 54 items passed, 3018 s
   PASS  mutants      2 of 2 items passed, 3348 s
   PASS  drc          3 of 3 items passed, 3652 s
   PASS  clocks       24 of 24 items passed, 4467 s
   PASS  sdc          33 of 33 items passed, 4468 s
   PASS  ir           2 of 2 items passed, 4702 s
   PASS  routing      6 of 6 items passed, 5172 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mb_window_cycles=29989 synth_cells=83031 die_area_um2=69695 core_area_um2=67371
     cell_area_um2=13825 wire_length_um=8.9396e+05 power_mw=163.95 period_ns=1.021
     setup_slack_ns=0.05373 hold_slack_ns=0.008712 timed_endpoints=1.1061e+05 exceptions=11
     excepted_endpoints=254 max_delays_ns=1.021 core_aspect=1.6
   SIGNOFF PASS babbler_vlc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the recording run.

SHA-256 of the files that the first command built:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/babbler_vlc/babbler_vlc.gds`` (190,305,532 bytes)
     - ``2b20925a646153a58602642cbaa28f00a613d5fc34cec6b5936c5cae5498d3f9``
   * - ``build/babbler_vlc/final.def``
     - ``78bee3c1db3ef2b90a3561575513d097e611765df107c49903a8110af473ccd3``
   * - ``build/babbler_vlc/final.v``
     - ``82bf9e5afca21e84bfe4b0e6e9b1db81e2e66d8db97c1426e9e0a95915559107``
   * - ``views/babbler_vlc.lef``
     - ``c183c0eab061d12fcf4ae30785b2f18e2dcbec4c3cf76343e50240b6bffda074``
   * - ``views/babbler_vlc_ss.lib``
     - ``5cc76abdcc37e3f896b8831a29d5f50a2c06257b6b6642525817b397876ec977``
   * - ``views/babbler_vlc_tt.lib``
     - ``21b550c8ca6052061bd1dcb51d36040e188fd4618b0f1d30bcbd140f6f4e2b7c``
   * - ``views/babbler_vlc_ff.lib``
     - ``0086d8669f8528535cda1af29ec7972f17c957cdfd0f007388f3deb49a22f5cc``

The LEF equals that of release 1.0, since no pin moved. The LEF and Liberty files that the run built
equal the committed ones byte for byte, and ``final.def`` equals that of the trial build at 5a6d68c
(record *ECO stage*, section Capture pass). The GDS checksum changes with the dates in the cell
headers and identifies this build only.

Closed: every check of the whole sign-off in three modes, the own checks with the scan capture cycle,
the views with their comparison, CI. Nothing that sign-off or the own checks judge is open for
``babbler_vlc``. ``signoff/pending`` held no row at e799102. The items below, which lie outside what
the checks judge, stand in it since then as ``open:`` rows with their figures, and no check reads
them:

* The SRAM timing, power, IR drop and GDS content rest on the abstracts, so those figures are
  estimates, and glitch power is not counted.
* The capture cycle of ``make check-scan`` compares 16,408 registers but not the 62 whose input comes
  from the other clock, since a zero-delay simulation orders the two clocks' shared edge
  arbitrarily. Their hold is timed in ``capture``, worst +12.0 ps at FF in an own timing session on
  sign-off's FF extraction (record *Sign-off*, section Sign-off of release 1.0.1).
* The models are compared at 0 ps transitions. At a 40 ps data transition the setup arcs of nine
  ``scan_in`` pins are up to 3.8 ps optimistic, and the FF model asks for a hold time at
  ``scan_in[0]`` that the block meets only with a driver in front (record *Hand-off views*).
* The bench produces the ``STATUS`` coincidence for ``format_err`` only.
* Three mutants survive the bench (3, 19 and 109 of the sign-off draw). Each is unchanged at the
  ports in functional operation with scan off, and mutant 19 would only be seen by a scan test, which
  the bench does not run (*BABBLER-VLC testbench*, section Mutant survivors).

Release 1.0
-----------

Release 1.0 of ``babbler_vlc`` is the layout that ``make signoff`` builds from commit aa74eb3. Its RTL
is the frozen RTL of 5b9fb64, its testbench that of c73386d. Release 1.0.1 supersedes it.

Commands of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - where
     - started, ended (UTC)
     - time
     - verdict
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - fresh clone of aa74eb3 beside the locked limits
     - 2026-12-20 23:11:57, 2026-12-21 00:24:43
     - 72 min 46 s
     - ``SIGNOFF PASS babbler_vlc: 29 passed; not applicable: frozen, antenna, levels, faults,
       record``, then ``check-own: no check failed``
   * - ``signoff run signoff/babbler_vlc.toml --release -j 8 --out build/signoff/release``
     - the same clone, moved on to 9d0b84a, which adds the ``runs/signoff.csv`` that the first
       command wrote
     - 2026-12-21 00:29:04, 01:37:20
     - 68 min 16 s
     - ``SIGNOFF PASS babbler_vlc: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``bash .ci/run`` with an empty ``HOME``
     - fresh clone of aa74eb3
     - 2026-12-20 23:12, 23:22
     - 10 min 25 s
     - ``11 passed, 0 failed``

The first command's verdict lines and figures are in record *Sign-off*, section Final whole sign-off.
The release run applies the release bars, under which an open item fails, and compares the run's
figures with ``runs/signoff.csv``. Its report, in part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 1558 s
   PASS  lvs          7 of 7 items passed, 1811 s
   PASS  power        4 of 4 items passed, 1856 s
   PASS  rtl          7 of 7 items passed, 1950 s
   PASS  slack        36 of 36 items passed, 2228 s
   PASS  ir           2 of 2 items passed, 2481 s
   PASS  mutants      2 of 2 items passed, 2815 s
   PASS  drc          3 of 3 items passed, 3115 s
   PASS  clocks       16 of 16 items passed, 3393 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mb_window_cycles=29989 synth_cells=83031 die_area_um2=69695 core_area_um2=67371
     cell_area_um2=13807 wire_length_um=8.9377e+05 power_mw=163.95 period_ns=1.021
     setup_slack_ns=0.05373 hold_slack_ns=0.008712 timed_endpoints=73738 exceptions=9
     excepted_endpoints=252 max_delays_ns=1.021 core_aspect=1.6
   SIGNOFF PASS babbler_vlc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the recording run.

Checksums of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

SHA-256 of the files that the first command built:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/babbler_vlc/babbler_vlc.gds`` (190,264,416 bytes)
     - ``200d0c015da626532ccabe4be3196ac2abbc1cf1a893ceb75779808bd5f4a520``
   * - ``build/babbler_vlc/final.def``
     - ``e4ebc7c78647aadd6ca293f8f4aefcb9d61ea64625a59ddc0dc5c222616f5e9b``
   * - ``build/babbler_vlc/final.v``
     - ``2ce3316748350fcc1afcb2ea20b3f88eb9ec49bf1ab26d769db962ab8e508510``
   * - ``views/babbler_vlc.lef``
     - ``c183c0eab061d12fcf4ae30785b2f18e2dcbec4c3cf76343e50240b6bffda074``
   * - ``views/babbler_vlc_ss.lib``
     - ``2aa142d54a4dcfa4476c1548d1a5cc449ac22173f01733061db76288add15acd``
   * - ``views/babbler_vlc_tt.lib``
     - ``7d8609997557f216a8ec580579b3dd663d67192cf512853d9c62480bceca2859``
   * - ``views/babbler_vlc_ff.lib``
     - ``8c479a6812ffa2ae746a9e748c99d5dba9b218c61b0d68f27318d5425144315e``

The LEF and the three Liberty files that the run built equal the committed ones byte for byte, and
the DEF equals that of an earlier build of the same commit in another folder. The GDS of that earlier
build differs from this one in 796 bytes, all in the dates that each cell's header carries, so its
checksum changes with every stream and identifies this build only.

Closed and open in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: every check of the whole sign-off, the own checks, the views and their read-back check, CI.
``signoff/pending`` is empty. Open, and not part of the sign-off: the SRAMs are abstracts with one
typical view, so their timing, power, IR drop and GDS content are estimates; capture mode in test is
not constrained or timed; glitch power is not counted; three mutant survivors are equivalent at the
ports in functional operation (*BABBLER-VLC testbench*, section Mutant survivors).

Make targets
------------

Beside the flow stages and the views, these targets build and check the releases. ``make signoff``
builds and signs off releases 1.0.1, 1.1 and 1.2 together.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make picture-routed``
     - the routed picture by unit
   * - ``make picture-small``
     - the routed picture scaled to 600 pixels wide with ffmpeg, as *BABBLER-VLC* shows
       it
   * - ``make check-own``
     - scan shift and capture, clock tree, hold buffers and Vt mix, reset
       from X
   * - ``make check-scan-bad``, ``make views-check-bad``, ``make
       views-compare-bad``, ``make bench-monitor-bad``
     - each passes only if its check fails on a damaged input
   * - ``make bench-monitor``
     - the ``STATUS`` sweep with the register block monitor bound in
   * - ``make signoff``
     - every stage from the RTL to the GDS and the views, the ECO
       ``nonref`` on that layout with its GDS and views, the speed grade
       with its GDS and views, the whole sign-offs of the two releases side
       by side on seven cores each and then the speed grade's on fourteen,
       and the own checks of the three layouts; fails when any of them
       fails (``SIGNOFF_FLAGS=--record`` renews every configuration's rows
       of ``runs/signoff.csv``)
   * - ``make nonref-build``
     - the patched sources and case, the patched synthesis, the layout ECO
       on ``build/babbler_vlc/final``, its GDS and views
   * - ``make views-nonref``, ``make views-nonref-update``, ``make
       views-nonref-diff``
     - the views of the ECO layout, failing unless its abstract and pin
       table equal release 1.0.1's; ``views-nonref-update`` copies the
       Liberty and chain table to ``views_nonref/``; ``views-nonref-diff``
       lists what moved in the models
   * - ``make check-own-nonref``
     - the own checks on the ECO layout
   * - ``make fast-gds``, ``make fast-views``, ``make fast-views-update``,
       ``make fast-check-own``
     - the speed grade's flow, views and own checks in
       ``build/babbler_vlc_fast``, ``build/views_fast`` and
       ``build/checks_fast``; ``fast-views`` fails unless the abstract and
       pin table equal release 1.0.1's
   * - ``make fast-picture``
     - the speed grade's routed layout by unit,
       ``runs/babbler_vlc_fast_routed.png``
   * - ``make fast-reading``
     - a layout timed at the speed grade's period, failing ends by cause
   * - ``make nonref-bench``, ``make nonref-conformance`` and the other
       ``nonref-`` targets of ``mk/nonref.mk``
     - the patched bench, model and NAL writer checks, each with its
       failing run
   * - ``make equivalence``
     - proves the placed netlist equal to the RTL
   * - ``make early``, ``make check-floorplan``
     - early sign-off and the floorplan and scan check on the placed DEF
   * - ``make bench-signoff``
     - the testbench's twelve runs, coverage and mutants through ``signoff``
   * - ``make vectors``, ``make check-vectors``, ``make conformance``
     - writes the test vectors, checks them against the model, decodes
       them with ffmpeg
   * - ``make model``
     - the protocol models (needs the Debian package rumur)
