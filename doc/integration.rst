BABBLER-VLC integration notes
=============================

``babbler_vlc`` is placed twice on the chip, each copy between its encoder
core on the west and its packet DMA on the east. This page gives what the
chip needs to know beyond the port list in *BABBLER-VLC interface*.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - status
   * - GDS
     - ``make gds``
     - not yet built
   * - LEF abstract
     - ``make views``
     - not yet built
   * - Liberty model with port insertion delay, per corner
     - ``make views``
     - not yet built
   * - scan-inserted netlist
     - ``make views``
     - not yet built
   * - SPEF and SDC
     - ``make views``
     - not yet built
   * - pin order
     - ``make views``
     - not yet built

Every view is written in a session with one corner loaded, so the fast
view carries the fast corner's clock-to-output delays.

Clocks
------

``clk`` comes from the clock spine that the encoder core and the packet
DMA share. Their trees are capped at 350 ps of insertion delay, and the
block's own tree is built to the same cap, with every flop and SRAM clock
pin within 80 ps of each other. The wide crossings with the neighbours
(``q_data`` and ``m_axis_tdata``) close only when the three trees match.
``sys_clk`` is asynchronous to ``clk``.

Resets
------

``rst_n`` and ``sys_rst_n`` are asynchronous at the pins and act through
synchronizers on their own clocks, so each clock must run while its reset
is asserted, for at least three cycles. The stream port of the packet DMA
must take ``rst_n`` as its own reset: a core reset cuts the NAL unit in
flight, which then ends without ``m_axis_tlast``, and the DMA drops it. The
encoder core's quantizer can keep running through a core reset, because
the block drops beats until the next picture start, but it must forget any
re-request that it had not answered.

Software
--------

The host sends the sequence and picture parameter sets, with the values in
*BABBLER-VLC interface*, section Coded stream. It writes ``MTU`` and
``PIC_SIZE`` and then ``APPLY``; the block takes the new values at the next
picture start. The status counters are read on the register port.

Power
-----

The block's supply pins are on M9. The static IR-drop limit of 3% per rail
is for the block and the chip together, so the chip's grid must leave the
block's own drop (see the run records) inside that share.
