ECO nonref on the released layout
=================================

The change for non-reference P pictures (release 1.1, ``eco/nonref/CHANGE.rst``) is made on the
final database of release 1.0.1 without placing or routing the block again. ``flow/lib/netlist_patch.py``
pairs the registers of the released netlist with those of a synthesis of the patched RTL (``make
nonref-synth``) by name and finds, by random simulation on 8,192 patterns, the registers whose next
state differs. It copies their fan-in cones from the patched synthesis, cut at every net that the
released netlist already carries, and checks the patched netlist again on fresh patterns.
``flow/babbler_vlc/eco_nonref.tcl`` applies that patch to the database, removes the logic left without
loads, places the new cells beside their drivers and loads with every other cell locked, hangs the new
flop on the clock leaf of its nearest neighbour and stitches it into that neighbour's scan chain
(with one inverter so that the chain keeps its polarity), and routes only the changed nets. The ECO
stage's three passes follow (record *ECO stage*).

First run
---------

``make nonref-layout NONREF_START=build/h_nonref_layout/release/final THREADS=4`` at f4562bb, from a
copy of the final database of the release 1.0.1 build (``make signoff`` at c349955), 3 min 17 s.

The patch found five changed registers (``u_mb_control.mb_idr``, ``u_nal_writer.mark_bytes[2]``,
``[5]``, ``[6]`` and ``u_slice_header.sh_bits[0]``) and the new ``u_header.info_non_ref``, which went
onto ``clknet_leaf_96_clk_tap_north10102`` and chain 8 (now 1,012 flops, still inverting).

.. list-table::
   :header-rows: 1

   * - figure
     - the flow's record
     - sign-off's ``frozen`` check
   * - cells added
     - 36 (the flop, 34 logic cells, the scan inverter)
     - 36
   * - cells removed
     - 12
     - 12
   * - cells resized
     - 28, by the ``func`` pass (7 of them new)
     - 21
   * - cells moved
     - 0
     - 4
   * - nets routed again
     - 125 by the patch, 70 by the ``func`` pass
     - 176
   * - router violations, wiring faults
     - 0, 0
     -

Worst slack in the flow's own extraction, slow and fast corner, in ps (estimates on the SRAM paths):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, released
     - setup, ECO
     - hold, released
     - hold, ECO
   * - ``func``
     - 48.0 / 278.9
     - 11.6 / 278.7
     - 32.7 / 8.1
     - 32.7 / 8.1
   * - ``shift``
     - 243.8 / 528.5
     - 243.8 / 528.5
     - 32.7 / 8.1
     - 32.7 / 8.1
   * - ``capture``
     - 342.5 / 537.3
     - 342.4 / 537.3
     - 32.7 / 8.0
     - 32.7 / 8.0

Before its ``func`` pass the patched layout missed setup at three ends by up to 126.4 ps, which that
pass closed by resizing. The worst path of the ECO runs from ``u_nal_writer.fifo_rd[1]`` to
``u_nal_writer.mark_bytes[6]`` through the search for slice_type behind first_mb_in_slice, which costs
36.4 ps of the release's setup margin at SS.

Proofs
------

``make nonref-layout-equivalence`` proved the ECO netlist equal to the patched synthesis (EQUIVALENT,
exit 0, about one minute, ``scan_en`` held at 0). On the released netlist, as a bad input, it ended
undecided (exit 2) after 20 minutes, which the target counts as a failure. ``make
nonref-layout-compare`` passed on the ECO netlist and failed on the released one, naming the six
changed registers. ``make check-scan CHECK_NETLIST=<ECO netlist>`` passed, shift and capture.

``signoff run`` on a scratch configuration outside the repository (the patched RTL, the patched
synthesis as ``files.synth``, the ECO DEF, ``[frozen]`` from the released DEF) with ``--only
equiv,rtl,placement,routing,frozen`` took 30 minutes: ``equiv``, ``rtl``, ``placement`` and
``routing`` passed (``rtl`` rests on random cycles for 2 of 53,416 points, ``u_ingress.store_total[1]``
and ``[2]``, outside the change), and ``frozen`` failed on four cells that the ``func`` pass resized
and the legalizer then moved by 0.16 to 0.54 um (``_097050_``, ``rebuffer3786``, ``rebuffer3787``,
``rebuffer3791``).

``signoff run signoff/babbler_vlc_nonref.toml --only frozen,slack,goals -j 4`` on the layout of
bbd1db6 took 27 minutes. ``frozen`` passed (6 of 6 items) and ``slack`` passed (54 of 54 items,
paths through the SRAMs estimates), with the plan's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO layout
     - goal
   * - cells_added
     - 41
     - at most 60
   * - cells_removed
     - 12
     - at most 20
   * - nets_rerouted
     - 210
     - at most 300
   * - setup_slack_ns (``func``, SS)
     - 0.0519
     - at least 0.0437
   * - hold_slack_ns (``func``, FF)
     - 0.0087
     - at least 0.0085

Sign-off also counts 30 cells resized and 0 moved. ``goals`` ended in error on its three other
goals (bench_mb_window_cycles, die_area_um2 and core_aspect), whose checks were not in the run.

Open after the first run
------------------------

The first run left three items, which the next section takes up: four resized released cells that
moved, 36.4 ps of setup lost at SS against the plan's 10 ps, and no sign-off configuration of the ECO
(now ``signoff/babbler_vlc_nonref.toml``).

Released cells held in place
----------------------------

The four cells that ``frozen`` found moved were not moved by the legalizer. The sizing of the
``func`` pass moves a cell that it makes larger to the nearest place with room, and these four had
none at their own. The ECO stage now takes ``ECO_KEEP_PLACES``, the file of places (location and
orientation) that the patch step writes for the 105,594 released cells it keeps, and ``make
nonref-layout`` passes it to all three passes, together with a setup aim of 40 ps at SS (the
release's 48.0 ps less the plan's 10 ps, with 2 ps in hand). Without it the stage runs as before.

In that mode the repair sizes, swaps thresholds and pins, buffers and copies cells, but removes and
rebuilds none. Every released cell that the sizing moved is put back. One whose larger cell then
overlaps a released neighbour goes back to its own cell, and if it is a buffer or an inverter, a new
copy of it takes the half of its loads that lies to the right. A second round sizes only the new
cells, with the released ones marked untouchable, then swaps thresholds, which keep the width. All
released cells are locked while the legalizer places the new ones, and the pass stops if any is
missing or off its place or orientation.

The path that costs the setup starts at ``u_nal_writer.fifo_rd[1]``, which selects the word at the
head of the queue. Its output drives an OR2 and two buffers in series (``rebuffer3786`` and
``rebuffer3787``, 28 and 33 loads) that select the four-way multiplexer of ``head_data``. The patch
adds, behind that multiplexer, the search for the first 1 among the 17 leading bits of the word
(first_mb_in_slice) and the slice_type bit that follows it, a chain of 11 new cells that ends at
``mark_bytes[2]``, ``[5]`` and ``[6]``. On the patched layout before repair the ``head_data`` bit
arrives at 819 ps and ``mark_bytes[2]`` at 1,338 ps (slack -126.4 ps). In the final layout the two
buffers and their copies drive 15 to 17 loads each, the bit arrives at 715 ps and the chain takes
453 ps, to 1,168 ps at ``mark_bytes[6]``.

Runs, all from the release 1.0.1 layout (``NONREF_START=build/babbler_vlc/final``) after ``make
nonref-synth``, worst setup in the flow's own extraction at SS in ``func`` (an estimate on the SRAM
paths):

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - cells added by the pass
     - released cells moved
     - result
   * - first run (f4562bb), sizing free
     - 11.6 ps
     - 0
     - 4
     - ``frozen`` fails
   * - ``make nonref-layout THREADS=4``, places held, no copies (a state before 4a8fc90)
     - -8.3 ps
     - 0
     - 0
     - the ``func`` pass stops on the miss; ``frozen`` passed on its layout, with ``shift`` and
       ``capture`` run by hand
   * - the same, a copy for every crowded driver (4a8fc90)
     - 36.7 ps
     - 7
     - 0
     - ``frozen`` passed
   * - the same with aims of 35, 45 and 55 ps (``func`` pass on a copy of the patched database)
     - 16.6, 32.0, 27.7 ps
     - 7, 7, 9
     - 0
     -
   * - the same, copies taking the loads of least slack instead of the right half
     - 16.9 ps
     - 4
     - 0
     -
   * - ``make nonref-layout THREADS=4``, copies of buffers and inverters only, new cells sized again
       (bbd1db6)
     - 38.5 ps
     - 5
     - 0
     - ``frozen`` passed (6 of 6 items, 407 s)

A copy of a gate loads the gate's inputs. The copy of the OR2 behind ``fifo_rd[1]`` raised that
register's clock-to-output delay from 122 to 138 ps, so gates keep their loads.

Figures of the layout of bbd1db6 (``final.changes``):

.. list-table::
   :header-rows: 1

   * - figure
     - patch
     - ``func`` pass
   * - cells added
     - 36
     - 5 (copies of ``_097050_``, ``rebuffer3786``, ``rebuffer3787``, ``rebuffer3789``,
       ``rebuffer3791``)
   * - cells removed
     - 12
     - 0
   * - released cells resized in place
     -
     - 30 (21 threshold swaps, 9 larger cells in free sites)
   * - new cells resized
     -
     - 11
   * - cells moved
     - 0
     - 0 (5 put back after sizing)
   * - nets routed again
     - 125
     - 129
   * - router violations, wiring faults
     - 0, 0
     - 0, 0

.. list-table::
   :header-rows: 1

   * - mode
     - setup, released
     - setup, ECO
     - hold, released
     - hold, ECO
   * - ``func``
     - 48.0 / 278.9
     - 38.5 / 278.9
     - 32.7 / 8.1
     - 32.7 / 8.1
   * - ``shift``
     - 243.8 / 528.5
     - 243.8 / 528.5
     - 32.7 / 8.1
     - 32.7 / 8.1
   * - ``capture``
     - 342.5 / 537.3
     - 342.5 / 537.3
     - 32.7 / 8.0
     - 32.7 / 8.0

The ``shift`` and ``capture`` passes found nothing to repair. ``make nonref-layout-compare`` passed
(8,192 patterns, seed 7) and ``make nonref-layout-equivalence`` proved the netlist equal to the
patched synthesis (EQUIVALENT, exit 0, 51 s), both on the layout of bbd1db6.

The place check was seen to fail: with a places file holding one name that the layout lacks, the
``func`` pass stopped with ``1 kept cells left their places: {no_such_cell missing}``, and an earlier
state that did not yet put sized cells back stopped on five released cells off their places
(``_097050_``, ``_112302_``, ``rebuffer3786``, ``rebuffer3787``, ``rebuffer3791``).

The release flow is unchanged: the three ECO passes of ``flow/babbler_vlc/eco.tcl`` at bbd1db6, run as
``make eco`` runs them on a copy of the routed database of ``build/babbler_vlc``, found nothing to
repair in ``func`` and ``shift`` and added 207 buffers in ``capture``, and their ``final.def`` and
``final.v`` have the same MD5 sums as those of the release build.

``frozen`` ran as ``signoff run signoff/babbler_vlc_nonref.toml --only lock,frozen -j 4`` on the
layouts of the second, third and last rows.

Open
----

* The flow's figure of 38.5 ps lies 0.5 ps above the plan's bound (sign-off's 0.0519 ns lies 8.2 ps
  above it), and the aim moved the flow's figure between 16.6 and 38.5 ps, so every change to the
  patch or to the ECO stage needs the run again.
* The RTL patch is unchanged. A flag of slice_type written into the queue beside each word would take
  the search off the path from ``fifo_rd``, but in the released layout the words reach the queue's
  inputs at up to 841 ps, too late for the search on the write side, and one flag per entry costs
  four registers.
* The whole sign-off, the views and the GDS of the ECO layout were not run at this point; they
  follow in section Whole sign-off.

Bench of the ECO configuration
------------------------------

``signoff run signoff/babbler_vlc_nonref.toml --only lock,design,bench -j 4`` at 06d225f, on the patched
copy that ``make nonref-sources nonref-vectors`` wrote, passed in 2 min 16 s (lock 1 of 1, design 14
of 14, bench 16 of 16, ``bench_mb_window_cycles`` 29,989). An earlier run of the same command, with the
files of that commit in the work tree but without the ``+cases`` plusarg in the copy's design file, failed its ``mtu_edges`` run with ``BENCH FAIL cannot
open tests/cases/nonref/config.txt``, since the bench read the released cases.


Whole sign-off
--------------

A scratch run came first: ``signoff run signoff/babbler_vlc_nonref.toml -j 7`` in a clone of 01e214c,
on a copy of the ECO layout of bbd1db6 with a GDS streamed from it by hand and without its views.
Lock, size, structure, design, bench, crossings, equiv, coverage, frozen, placement, lvs, rtl, grid,
gatesim, power, electrical, parasitics, slack, corners, macros, mutants, drc and ir passed, and
``rebuilt`` was open for want of the views, when it was stopped after 76 minutes to give its memory
to the recorded run. ``make views-nonref`` and ``make check-own-nonref`` on the same copy passed; the
views of that run are the committed ``views_nonref/`` (7721ef0).

The recorded run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 6987fb3
(run record *Sign-off*, section Sign-off of release 1.1). It built the ECO again from the release
1.0.1 database of the same run, and its ``final.def``, ``final.v`` and the patched synthesis came out
byte for byte as those of bbd1db6. ``babbler_vlc_nonref`` gave SIGNOFF PASS with 30 checks passed and
``frozen`` judged (6 of 6), and the own checks passed on its layout.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off's ``frozen``
   * - cells added, removed, resized, moved
     - 41, 12, 30, 0
   * - nets routed again
     - 210

Worst slack in sign-off, in ps, release 1.0.1 and the ECO in the same run (estimates on the SRAM
paths):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``func``, release
     - +53.7
     - +305.0
     - +32.7
     - +8.7
   * - ``func``, ECO
     - +51.9
     - +304.9
     - +32.7
     - +8.7
   * - ``shift``, release
     - +248.3
     - +526.2
     - +32.7
     - +8.7
   * - ``shift``, ECO
     - +248.3
     - +526.3
     - +32.7
     - +8.7
   * - ``capture``, release
     - +333.9
     - +526.2
     - +32.7
     - +8.7
   * - ``capture``, ECO
     - +333.8
     - +526.3
     - +32.7
     - +8.7

The ECO's goals (at most 60 cells added, 20 removed and 300 nets routed again, setup at least 43.7 ps
and hold at least 8.5 ps) passed in ``goals``. ``equiv`` proved the ECO netlist equal to the patched
synthesis and ``rtl`` to the patched RTL, with 2 of 53,416 compare points (``u_ingress.store_total[1]``
and ``[2]``, outside the change) resting on 20,000 random cycles, as in release 1.0.1. The bench ran
its twelve runs with the pictures of ``nonref`` after ``mtu_edges``, and the mutants, drawn on the
patched RTL, left the survivors of release 1.0.1 (3, 19 and 109).

Nothing failed in the recorded run. With the scratch run beside the two recorded sign-offs, memory
reached 46 GB of the machine's 48 GB and 1.8 GB of a swap file added for these runs, so the scratch
run was stopped before its ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``goals`` checks had ended.
