Release 1.4 layout checks
=========================

Two checks hold the metal-only ECO of ``babbler_vlc_lp_mtu`` against
release 1.3: a mask comparison of the two GDS files, and the spare check
with the list of spares that the ECO took. Both were run in the work tree
from 14dbf92 on, while the ECO was being made, with four threads for the
mask comparison.

Mask comparison
---------------

``eco/lp_mtu/masks.py`` reads both GDS files with KLayout and compares,
for every layer and datatype found in either, the geometry flattened
under the top cell. The XOR runs in a KLayout tiling processor, in tiles
of 50 um on four threads, so that the cells of the library, which sit in
the GDS as cell references, are compared as placed. Flat geometry was
chosen over a comparison of cell instances and cell contents because it
needs no matching of cell names between the two files (the via cells that
the DEF reader makes are named by the DEF), and because a moved, swapped
or redrawn cell shows up on its layers all the same. Labels are not
polygons, so the texts of each layer are compared on their own, by string
and position.

Layer names come from the platform's ``KLayout/asap7.lyp``, then from the
LEF/DEF layer map in ``asap7.lyt``. The metal layers are M1 and every via
and metal that the connectivity of ``asap7.lyt`` stacks above it, with all
their datatypes (drawing, pin, label). Every other layer counts as base
and must not change, V0 included. The check fails when a base layer
differs or when a layer is in one file only; metal changes are listed and
pass.

The base layers found in release 1.3's GDS:

.. list-table::
   :header-rows: 1

   * - layer
     - name
   * - 1/0, 1/251
     - well drawing, well pin
   * - 2/0
     - fin drawing
   * - 3/251
     - P_SUB pin
   * - 7/0
     - Gate drawing
   * - 10/0
     - GCut drawing
   * - 11/0
     - Active drawing
   * - 12/0, 13/0
     - Nselect drawing, Pselect drawing
   * - 16/0, 17/0
     - LIG drawing, LISD drawing
   * - 18/0
     - V0 drawing
   * - 88/0
     - SDT drawing
   * - 98/0
     - LVT drawing
   * - 100/0
     - BOUNDARY drawing
   * - 235/0
     - DIEAREA (LEF/DEF map only)
   * - 31/0
     - not in the layer map; it holds the DEF's placement blockages, which
       the DEF reader put on a free layer number

.. list-table::
   :header-rows: 1

   * - command
     - compared with release 1.3's GDS
     - result
     - time
   * - ``make mtu-masks MASKS_TO=build/babbler_vlc_lp/babbler_vlc.gds MASKS_DIR=build/mtu_checks/self``
     - itself
     - passes, 42 layers, none changed
     - 3 min 24 s
   * - ``make mtu-masks-bad``
     - a copy with a 0.018 x 0.234 um gate shape added in the top cell
     - fails on ``7/0 Gate drawing`` alone
     - 3 min 30 s
   * -
     - a copy with one top-level M2 shape moved by 0.01 um
     - passes, ``20/0 M2 drawing`` changed
     - 3 min 39 s
   * -
     - a copy without the M9 labels (90/2)
     - fails, ``90/2 M9 label`` in one file only
     - 3 min 15 s
   * - ``make mtu-masks MASKS_TO=build/mtu_checks/eco_snapshot.gds``
     - a copy of the ECO's GDS as it stood during this work
     - passes; M2, M3, M4 and V1 to V4 changed, no base layer
     - 3 min 39 s

``make mtu-masks-bad`` took 10 min 53 s in all, with the three copies
written by ``masks.py alter`` and removed after the run. The ECO's GDS was
copied before the comparison and the copy removed after it. That GDS was
older than the ECO's final DEF at the time, so ``make mtu-masks`` has to
be run again on the ECO's last GDS. A comparison reached 2.1 GB of memory.

Spare check
-----------

``checks/spare_check.py`` takes ``--used FILE``, one instance name a line.
Each listed name must be a spare gate or flop of a group; tie cells,
other cells and unknown names fail, and so does a name listed twice. A
listed spare may have its inputs on any net and its output connected, but
no input may be open, and it must differ from its placed state. Every
spare not listed must still have its inputs on its own group's tie nets,
its clock on ``clk`` and its output unconnected. The count and spread
tests are those of release 1.3, on all spare cells, since the ECO removes
none. With the list, the check prints each used spare with its nets and a
table of spares used and left by unit and kind. Without the list, its
output is unchanged: on release 1.3's placed and final DEF, and on the two
copies of ``lp-check-spares-bad``, it printed the same lines as the
released script.

``make mtu-check-spares-bad`` copies release 1.3's final DEF and moves
input A of ``spare_u_header_g0_nor2x1_0`` to net ``_001684_`` and input A
of ``spare_u_header_g0_invx2_1`` to net ``_002738_``. It then runs the
check with three lists.

.. list-table::
   :header-rows: 1

   * - command
     - layout and list
     - result
     - time
   * - ``make lp-check-spares``
     - release 1.3, placed DEF, no list
     - passes, 900 spares in 90 groups
     - 4 s
   * - ``make lp-check-spares-bad``
     - copies without spares, and without the group of ``u_sys_rst_sync``
     - fails on both, as released
     - 7 s
   * - ``make mtu-check-spares MTU_SPARES_DEF=build/babbler_vlc_lp/final.def MTU_SPARES_USED=build/mtu_checks/tests/empty.txt``
     - release 1.3, final DEF, an empty list made by hand
     - passes, 0 used, 900 left
     - 12 s
   * - ``make mtu-check-spares-bad``
     - both spares moved, list naming ``spare_u_header_g0_invx2_1``
     - fails on ``spare_u_header_g0_nor2x1_0/A not on its group's tie``
     - 35 s for the three runs
   * -
     - list naming both
     - passes, 2 used, 898 left
     -
   * -
     - list naming both and ``_131852_``
     - fails, ``_131852_`` is not a spare
     -
   * - ``make mtu-check-spares``
     - the ECO's final DEF and ``spares_used.txt`` as they stood during
       this work
     - passes, 13 used (7 in ``u_regs``, 5 in ``u_packer``, 1 in
       ``g_lane_5``), 887 left
     - 14 s

By hand, the check also failed on a listed spare left as placed, on a
listed spare with an open input, on an unlisted spare whose output drives
a net, on a tie cell or an unknown name in the list, on a line with two
names and on a missing list.

Not run
-------

When this record was first written, ``make mtu-masks`` and ``make
mtu-check-spares`` had not yet been run on the ECO's final outputs. Both
ran, and passed, within ``make mtu-checks`` of the clean-clone ``make
signoff`` at 6cceb97 (run record *Releases*, section Release 1.4). The
mask comparison was not run with another thread count or tile size than
four and 50 um.

Limits
------

The mask comparison gives the area and extent of each layer's
differences, not the shapes. Labels are compared by string and position
only. A layer that an ECO uses for the first time fails as missing, even
a metal. The fake SRAM macros are abstracts in both GDS files, so nothing
inside them is compared. The spare check does not look at what a used
spare computes, which is left to the equivalence check, nor at logic pins
that an ECO may hang on a group's tie nets. The nets and the cell that
``mtu-check-spares-bad`` uses are release 1.3's names, set in
``mk/spares.mk``.
