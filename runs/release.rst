Release 1.0
===========

Release 1.0 of ``babbler_vlc`` is the layout that ``make signoff`` builds from commit aa74eb3. Its RTL
is the frozen RTL of 5b9fb64, its testbench that of c73386d.

Commands
--------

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

Checksums
---------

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

Closed and open
---------------

Closed: every check of the whole sign-off, the own checks, the views and their read-back check, CI.
``signoff/pending`` is empty. Open, and not part of the sign-off: the SRAMs are abstracts with one
typical view, so their timing, power, IR drop and GDS content are estimates; capture mode in test is
not constrained or timed; glitch power is not counted; three mutant survivors are equivalent at the
ports in functional operation (``tb/README.rst``, section Mutant survivors).
