ECO stage
=========

The ECO stage (``make eco``, script ``flow/babbler_vlc/eco.tcl``) takes the routed database, extracts
its wires, reads the result at the slow and the fast corner, and counts what misses: setup ends under
0 ps, hold ends under the hold floor (0 ps unless ``ECO_HOLD_FLOOR`` is set), and slew, capacitance
and fanout violations. It runs once in ``func`` on ``routed.odb`` and once in ``shift`` on what the
first pass wrote, since the timer keeps one set of constraints a session reliably. A pass with nothing
to repair copies its input unchanged. Otherwise it repairs the limits, then setup, then hold (only the
ends that miss), locks every cell that kept its master and place, legalizes the new and resized cells,
routes again the nets whose pins changed or moved, refills the rows, checks placement, supplies and
wiring, and fails if anything still misses. Each pass writes ``eco_func.changes`` or ``final.changes``
in the build folder, with the misses before and after and every added, removed, resized or moved cell.

The final database, DEF, netlist and SPEF are ``final.*``. ``make gds`` streams the GDS from
``final.def``, and sign-off reads ``final.def``.

Layout of 3bb6696
-----------------

The flow at 9dac468 (the layout of 3bb6696, unchanged by the ECO commit) gave the routed layout below.
Both passes found nothing to repair, so ``final.*`` equals ``routed.*`` (29 s for both passes, 6
threads).

.. code-block:: text

   mode func, from routed
   before: setup 0 ends (worst 105.1 ps slow, 278.7 ps fast), hold 0 ends (worst 32.7 ps slow,
     5.9 ps fast), slew 0, capacitance 0, fanout 0
   nothing to repair; eco_func is routed unchanged
   mode shift, from eco_func
   before: setup 0 ends (worst 345.2 ps slow, 541.9 ps fast), hold 0 ends (worst 32.7 ps slow,
     5.9 ps fast), slew 0, capacitance 0, fanout 0
   nothing to repair; final is eco_func unchanged

These are the flow's own figures on its extraction; sign-off's are in the run record *Sign-off*.

Repair path
-----------

With nothing to repair on the real layout, the repair path was run on a scratch copy of the same
routed database with ``ECO_HOLD_FLOOR=12`` (func pass only), so that the 15 ends under 12 ps at FF
counted as misses:

.. list-table::
   :header-rows: 1

   * - hold repair
     - cells
     - nets routed again
     - router violations, wiring faults
     - hold at FF
     - setup at SS
     - time
   * - every end padded to the margin
     - 1,480 added, 205 resized
     - 3,215
     - 0, 0
     - 5.9 to 16.7 ps
     - 105.1 ps, unchanged
     - 43 s
   * - missing ends only (``-hold_missed_only``, adopted)
     - 17 ``BUFx2`` added
     - 34
     - 0, 0
     - 5.9 to 12.1 ps
     - 105.1 ps, unchanged
     - 55 s

The first form padded every end near the margin, far more than the misses needed, so the stage now
repairs only the ends that miss. Not run: a setup or limit repair, since no layout so far has had such a
miss after routing.
