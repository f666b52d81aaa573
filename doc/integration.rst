BABBLER-VLC integration notes
=============================

``babbler_vlc`` is placed twice on the chip, each copy between its encoder
core on the west and its packet DMA on the east. This page gives what the
chip needs to know beyond the port list in *BABBLER-VLC interface*.

The figures below come from two saved sign-off runs: the first whole run on the layout of 9376bc1 (``signoff run
signoff/babbler_vlc.toml -j 4``) and the run ``signoff run
signoff/babbler_vlc.toml --only
slack,electrical,clocks,placement,routing,grid,macros,lvs`` on the layout of
0bf72a3, which has the current supply grid. The figures will be renewed by
the final whole sign-off.

Views
-----

The block's views are listed here once they are built.

Clocks
------

``clk`` comes from the clock spine that the encoder core and the packet
DMA share. Their trees are capped at 350 ps of insertion delay, and the
block's own tree is built to the same cap, with every flop and SRAM clock
pin within 80 ps of each other. The wide crossings with the neighbours
(``q_data`` and ``m_axis_tdata``) close only when the three trees match.
``sys_clk`` is asynchronous to ``clk``.

The insertion delay that the neighbours must match, from the ``clk`` pin to
the clock pins of the block's registers, as the run on 0bf72a3 measured it
on extracted wires (16,178 registers on ``clk``, 292 on ``sys_clk``):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - least (ps)
     - most (ps)
     - mean (ps)
   * - ``clk``, SS
     - 238.0
     - 290.7
     - 257.9
   * - ``clk``, TT
     - 186.0
     - 225.8
     - 201.6
   * - ``clk``, FF
     - 156.9
     - 190.7
     - 170.4
   * - ``sys_clk``, SS
     - 74.0
     - 80.8
     - 76.4
   * - ``sys_clk``, FF
     - 41.4
     - 46.5
     - 43.5

The first whole run on 9376bc1 measured the same within 2.1 ps. A timing
session with the late derate of the constraints, on the routed layout of
3bb6696, puts the registers of ``clk`` 12 to 19 ps later at SS and 6 to 10
ps later at FF. The SRAM clock pins come 13 to 29 ps before the registers'
median (run record *Clock tree*).

The port budgets of the ``q_`` and ``m_axis_`` ports count from the mean
arrival at the registers (*BABBLER-VLC specification*, section Timing
budget). A neighbour whose own registers see a different arrival moves
these budgets by the difference. The registers at those ports lie within
7.1 ps of the mean at SS (run record *Clock tree*, section Port registers
against the mean arrival).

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

Test
----

The block has full scan on 17 chains of SDFH flops, stitched by location
within one clock domain each. Chains 0 to 15 shift on ``clk``, and chain 16
on ``sys_clk``. A chain marked inverting gives at ``scan_out`` the
complement of what entered at ``scan_in``. The chains below were traced in
the routed netlist of 3bb6696 by the project's scan check
(``checks/scan_shift.py``, the tracing step of ``make check-scan``). The
whole check, with its simulation, shifted every chain bit by bit on a
routed netlist (run record *First whole sign-off*).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - polarity
   * - 0 to 6, 8 to 14
     - ``clk``
     - 1,011
     - inverting
   * - 7, 15
     - ``clk``
     - 1,012
     - upright
   * - 16
     - ``sys_clk``
     - 292
     - upright

The chains hold all 16,470 flops. The lane clock gates take ``scan_en`` as
their test enable, so they are open during shift.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - constraints
   * - functional
     - 0
     - 0
     - ``clk`` 979.2 MHz, ``sys_clk`` 200 MHz
     - ``func``
   * - scan shift
     - 1
     - 1
     - both at 100 MHz
     - ``shift``
   * - capture
     - 0
     - 1
     - not constrained
     - none

With ``test_mode`` = 1 both reset pins act directly on their registers,
without the synchronizers. Shift is timed in mode ``shift`` at SS, TT and
FF (both saved runs pass setup and hold there, +338.7 ps of setup at SS on
0bf72a3). Capture has no constraints of its own and was not timed. In
functional mode ``scan_in[15:0]`` and ``scan_out[15:0]`` are timed against
the mean arrival of ``clk`` with a quarter of its period each way, and
``scan_in[16]`` and ``scan_out[16]`` against ``sys_clk``.

Software
--------

The host sends the sequence and picture parameter sets, with the values in
*BABBLER-VLC interface*, section Coded stream. It writes ``MTU`` and
``PIC_SIZE`` and then ``APPLY``; the block takes the new values at the next
picture start. The status counters are read on the register port.

Power
-----

The block's supply pins are on M9, 15 shapes for each of VDD and VSS. The
static IR-drop limit of 3% per rail at SS (18.9 mV of 0.63 V) is for the
block and the chip together. The first whole run on 9376bc1 took the drop
with ideal supplies at the block's own pins, at 164.0 mW for the block:

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop
     - left to the chip's grid
   * - VDD
     - 2.08%, 13.1 mV
     - 0.92%, 5.8 mV
   * - VSS
     - 1.87%, 11.8 mV
     - 1.13%, 7.1 mV

These are estimates, since the SRAMs' power comes from their typical view
and the powers stated for them (run record *Power and IR drop*). They were
measured on the supply grid before its via stacks were cut to six rows of
cuts (0bf72a3); the run on 0bf72a3 did not check power or IR drop.
