MTU reset value of 1,200 bytes
==============================

Release 1.4 of ``babbler_vlc`` (configuration ``babbler_vlc_lp_mtu``) is the power derivative of
release 1.3 with one change: the ``MTU`` register resets to 1,200 bytes (0x4B0) instead of 1,400
(0x578). Slices that the block cuts before software first writes ``MTU`` then fit the packet size that
conferencing stacks keep to, which leaves room for the headers of a tunnel without fragmentation. The
change is kept in the patches of this folder and is applied to a copy of the derivative's sources,
which stay as released.

Behaviour
---------

.. list-table::
   :header-rows: 1

   * - event
     - ``MTU`` register (``sys_clk``)
     - shadow copy in the core (``clk``)
   * - ``sys_rst_n`` asserted
     - 1,200, read as 0x4B0 from the first access after the reset ends
     - unchanged, the core codes on with the value it holds
   * - ``rst_n`` asserted
     - unchanged
     - 1,200 until the next load at a picture start
   * - both resets
     - 1,200
     - 1,200
   * - load at a picture start with a snapshot (``APPLY``) taken
     - unchanged
     - the snapshot's value, as in release 1.3
   * - load at a picture start with no snapshot since ``sys_rst_n``
     - unchanged
     - unchanged (1,200 after ``rst_n``), as in release 1.3

The clamps at 512 and 3,500, the snapshot and load rules, ``PIC_SIZE`` and every other register keep
the behaviour of release 1.3. The snapshot itself has no reset, as before, so a snapshot taken before
``sys_rst_n`` is dropped with ``snap_valid`` and the next load finds none.

Bits
----

1,400 is 0101_0111_1000 and 1,200 is 0100_1011_0000, so bits 3, 6 and 8 of each copy reset to 0
instead of 1, and bit 7 to 1 instead of 0. The other eight bits keep their reset values. Each copy
takes its own synchronized reset (``sys_rst`` for the register, ``rst`` for the shadow copy), which in
test mode follows the reset pin, so the changed bits follow the same resets in every mode.

Release 1.4 in layout
---------------------

The change is made on release 1.3's routed layout in metal only, with the spare cells that release 1.3
placed for it. No cell is added, removed, moved or resized, and no filler or tap changes. For each of
the eight flip-flops a spare gate, or a spare gate and a spare inverter, goes between the flip-flop's
D pin and its present input: an AND with the active-low reset where the bit now resets to 0, an OR with
the active-high reset where it now resets to 1. The plan, the spares and the masks are in the run record
*Release 1.4 babbler_vlc_lp_mtu*.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - content
   * - ``rtl.patch``
     - the reset value of ``mtu`` in ``vlc_regs`` and ``vlc_cdc``
   * - ``tb.patch``
     - the bench's reset value and the runs of the change
   * - ``model.patch``
     - the model's default ``MTU``, where it has one

``make mtu-sources`` applies them to a copy in ``build/babbler_vlc_lp_mtu_src`` and refuses any hunk
that needs fuzz.
