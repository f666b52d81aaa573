Floorplan at six lanes
======================

The floorplan script sizes the core for the specification's 54% starting utilization at 1.6:1 and
grows it only where the macro arrangement needs more room. The arrangement is that of *BABBLER-VLC
specification*, section Floorplan; the outline is now set by the utilization.

Outline
-------

.. list-table::
   :header-rows: 1

   * - bound
     - derivation
     - core height (um)
   * - 54% utilization
     - (11,502 um2 cells + 24,311 um2 macros) / 0.54 = 66,321 um2 at 1.6:1
     - 203.6
   * - bank rows
     - three lane cells of 2 x 33.25 + 25 um, 14 um apart, 303.25 um wide, at 1.6:1
     - 189.5
   * - middle band, across
     - 40 um ingress, 16.7 um header column, context row 78.9 um, slice-buffer row 110.0 um, 24 um
       NAL writer and at least 20 um each for the header unit and the packer, at 1.6:1
     - 193.6
   * - middle band, up
     - 2 x 46.8 um of bank rows, a 57.2 um header column, 14 um to each bank row
     - 178.8

The core is therefore 328.32 x 205.20 um (95 rows of 2.16 um; 94 rows would give 54.3%), 67,371
um2, with a 2.16 um margin to the die (332.64 x 209.52 um). The starting utilization is 53.1% (53.2%
for the later RTL), and 56.5% after placement. The middle band is 111.6 um high, 83.6 um clear of the
14 um keep-outs, and holds one row of 42 um macros in its middle.

The earlier outline, 352.51 x 220.32 um at 46.1%, was grown to fit the slice buffers in two columns of
two at the east end. One row of four in the middle band needs no more height than the context row.

Macros
------

Positions count from the core's lower left corner. x lies on a 0.432 um grid (site and M5 track) and y
on the 0.048 um M4 track grid, so that every macro pin sits on a track.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
     - orientation
   * - banks, lanes 0 to 2 (north) and 3 to 5 (south), set 0
     - 0, 105.84, 211.68
     - 158.40, 0
     - MY, pins east into the lane channel
   * - banks, set 1
     - 58.32, 164.16, 270.00
     - 158.40, 0
     - R0, pins west into the lane channel
   * - header memories 0 and 1
     - 40.18
     - 73.97, 109.58
     - toward their logic in a trial placement (MY, pins east)
   * - context memories 0 to 2
     - 85.97, 117.07, 148.18
     - 81.60
     - R0, pins west toward the header unit; a trial placement may turn them
   * - slice buffers 0 to 3
     - 193.97, 225.07, 256.18, 287.28
     - 81.60
     - MY, R0, MY, R0: each pair faces the packer's cells in the 14.38 um channel between them

The context row stands midway between the header column and the slice-buffer row, which leaves 29.1
um to the header unit on its west and as much to the packer on its east; the NAL writer keeps the 24.3
um between the slice buffers and the east edge. Lane channels are 25.07 um after rounding, lane
cells 14.02 um apart, and the gaps in the middle row 14.38 um. Every macro has a 2 um halo in which
rows are cut, and soft placement blockages 8 um deep cover the 22 openings that face the middle band:
10 of the bank rows and the 6 gaps of the middle row at both ends.

The register port's pins lie on the south edge in the 25 um east of the south bank row; the 14 um
clearance from both that row and the corner left no room there.

Slice-buffer row
----------------

Each slice buffer's own nets (address, enables and read data) run to the packer: the address and
enable registers and the read multiplexer. The first row, all four facing west, failed the orientation
check, because the placer put those cells between the macros, in die coordinates:

.. list-table::
   :header-rows: 1

   * - macro
     - spans x (um)
     - its cells at x (um), all R0
     - orientation adopted
   * - slice buffer 0
     - 196.1 to 212.8
     - 225.9
     - MY
   * - slice buffer 1
     - 227.2 to 244.0
     - 227.2
     - R0
   * - slice buffer 2
     - 258.3 to 275.1
     - 275.8
     - MY
   * - slice buffer 3
     - 289.4 to 306.2
     - 277.9
     - R0

Turned in pairs, with the same 14 um gaps and length, the row passed, and setup slack at placement
went from -6.4 to +31.7 ps. The same run had the first context memory facing east across a 20 um
channel (the trial placement's choice) with its cells at x = 83.5 um, behind it; the context row now
starts with all three facing the header unit, 14 um apart, as the specification has it.

Context row
-----------

The context word is read and written by the header unit, and which of its cells end up beside which
memory follows the RTL. The orientation of the context memories took three tries. In die coordinates,
counting the drivers of a memory's inputs and the loads of its outputs, clock aside:

.. list-table::
   :header-rows: 1

   * - RTL
     - context row
     - cells of ``g_ctx[0]`` at x (um)
     - ``g_ctx[0]`` spans x (um)
     - check
   * - fa36ea0+
     - all three facing west, 14 um apart
     - 203.1
     - 183.6 to 200.3
     - fail, logic behind it
   * - fa36ea0+
     - first two facing each other across 20 um
     - 204.8
     - 178.0 to 194.7
     - pass
   * - later work tree
     - the same
     - west of 178.0
     - 178.0 to 194.7
     - fail, logic behind it

The floorplan stage now places the cells once, without timing, turns each header and context memory
so that its pin edge faces the mean position of the cells on its own data nets, and clears that
placement. This costs about 2 s. At 46% it turned ``g_ctx[0]`` back to R0. At 54% the row starts
with all three facing west, 14 um apart, and the trial placement kept them so and left the header
memories at MY; the 20 um channel between the first two is gone.

The check tolerates cells beside a macro, north or south of it, and fails only when their mean lies
behind the macro's back edge.

The global route over this floorplan has no overflow (``route.rst``).

Spare cells of the power derivative
-----------------------------------

The power derivative (``babbler_vlc_lp``) carries spare cells for metal-only ECOs, about 1% of its
standard cells: 900 cells in 90 groups of ten, each group with a TIELO and a TIEHI of its own, in the
layout of ``make lp-gds``. The place stage puts them in after the timing-driven global placement (which
would otherwise pull each group apart), in proportion to each unit's registers and at least one group to
a unit, at the register nearest the middle of each part of the unit's area. Detailed placement then
legalizes them. Every input is tied: the NAND2 inputs to the group's TIEHI, so that an ECO finds a
constant 1 in every group, and all others to its TIELO. Outputs are left open and every cell is RVT.
The gates and tie cells are dont_touch. The flops are not, because the tree builder cannot connect a
dont_touch flop's clock pin, so they hang on ``clk`` as ordinary sinks of the tree. With D constant and
QN open the timer finds no path to or from them, and they are on no scan chain. Spare instances are
named ``spare_<unit>_g<n>_<cell>``, which the scan checks use to leave them off the chains.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - in the block
     - use
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 180
     - any function as NAND trees, an inverter with one input at 1
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 180
     - OR and AND terms without another inverter
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 180
     - polarity fixes and multiplexer selects
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 90
     - a longer wire after a change, or delay for hold
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 90
     - a 2:1 multiplexer with an inverter on the select, since the library has no MUX2
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - 180
     - a pipeline stage or a state bit on ``clk``, without scan
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - 90 each
     - the group's constants, not counted as spares

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - groups
   * - ``g_lane[0]``, ``g_lane[1]``
     - 1,415 each
     - 8 each
   * - ``g_lane[2]`` to ``g_lane[5]``
     - 1,415 each
     - 7 each
   * - ``u_ingress``
     - 3,415
     - 18
   * - ``u_header``
     - 1,969
     - 11
   * - ``u_nal_writer``
     - 867
     - 5
   * - ``u_packer``
     - 734
     - 4
   * - ``u_mb_control``
     - 466
     - 2
   * - ``u_slice_header``
     - 138
     - 2
   * - ``u_regs``, ``u_cdc``, ``u_rst_sync``, ``u_sys_rst_sync``
     - 256, 130, 2, 2
     - 1 each

``make lp-check-spares`` (``checks/spare_check.py``) holds the count within 15% of 1% of the standard
cells, a group within 10 um of some register of every unit, every spare input on its own group's tie
net, every spare flop's clock on ``clk`` and no spare output connected. ``make lp-check-spares-bad``
runs it on two copies of the placed DEF and passes only if it fails on both: one without any spare
(``count 0 outside 770 to 1042``) and one without the group of ``u_sys_rst_sync`` (``no group in the
region of 1 of 16 units: u_sys_rst_sync``). The 10 um test shows that each unit has a group beside its
registers, not that the groups are shared in proportion, because units interleave.

Spares after release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 took 13 spare cells from three groups for the ``MTU`` reset value (run record *Release 1.4
babbler_vlc_lp_mtu*). ``make mtu-check-spares`` on its final DEF, with the list
``build/babbler_vlc_lp_mtu/spares_used.txt`` that the ECO writes, holds the other 887 as placed, with
every input on its group's tie nets and no output connected, and reports the use by unit and kind. The
table gives the units whose groups were used; no spare of the other 13 units was taken.

.. list-table::
   :header-rows: 1

   * - unit
     - AO22
     - BUF
     - DFF
     - INV
     - NAND2
     - NOR2
     - used, left
   * - ``u_regs`` (one group)
     - 1, 0
     - 0, 1
     - 0, 2
     - 2, 0
     - 2, 0
     - 2, 0
     - 7, 3
   * - ``u_packer`` (four groups)
     - 1, 3
     - 0, 4
     - 0, 8
     - 2, 6
     - 1, 7
     - 1, 7
     - 5, 35
   * - ``g_lane[5]`` (seven groups)
     - 1, 6
     - 0, 7
     - 0, 14
     - 0, 14
     - 0, 14
     - 0, 14
     - 1, 69
   * - block
     - 3, 87
     - 0, 90
     - 0, 180
     - 4, 176
     - 3, 177
     - 3, 177
     - 13, 887

The register copy's four flip-flops took every logic cell of ``spare_u_regs_g0`` but its buffer, so
the next change on the register port finds no gate within 20 um. The shadow copy's flip-flops lie 73 to
103 um from ``vlc_cdc``'s own group and were served by the packer's group and a lane group. Both
show that a group at the middle of a unit's registers serves the registers near it, not the unit: the
spare plan of a next derivative should place groups by the spread of each unit's registers, with two
groups or more for a small unit whose registers are spread, and at least two beside a register block
that software configures. ``make mtu-check-spares-bad`` runs the check on a copy of release 1.3's final
DEF with one spare input moved off its tie net and passes only if the check fails on that spare when the
list does not name it (``eco/lp_mtu/checks.rst``).

On the layouts of ``make signoff`` at 3f8e040 the derivative carries 900 spares in 90 groups, and
release 1.4's plan takes 12. The shadow copy's flip-flops lie about 34 um from ``u_cdc``'s groups and 19
um from a group of the NAL writer, so the plan took five cells there and an AO22 of lane 5; the register
copy took five cells of ``spare_u_regs_g0`` and the AO22 of ``u_sys_rst_sync``'s group. ``make
mtu-check-spares`` in that run:

.. code-block:: text

     g_lane_5           1/6    0/7      0/14   0/14     0/14    0/14    1/69
     u_cdc              0/1    0/1       0/2    0/2      0/2     0/2    0/10
     u_nal_writer       1/4    0/5      0/10    2/8      2/8    0/10    5/45
     u_regs             1/0    0/1       0/2    2/0      1/1     1/1     5/5
     u_sys_rst_sync     1/0    0/1       0/2    0/2      0/2     0/2     1/9
     total             4/86   0/90     0/180  4/176    3/177   1/179  12/888
   SPARES PASS  900 spares in 90 groups, every one of 16 units holds a group; 12 used as listed, 888 left as placed

The layouts of ``make signoff`` at c3180f4, before it, carried 890 spares in 89 groups, since
the share follows its cell count, and release 1.4's plan takes 14: seven from ``spare_u_regs_g0`` and
seven from ``spare_u_cdc_g0``, every logic cell of each group but its buffer. ``u_cdc``'s group now lies
within reach of the shadow copy's flip-flops, so no other unit's group was needed. ``make
mtu-check-spares`` (in ``make mtu-checks`` on a layout equal to that run's):

.. code-block:: text

     unit            ao22x1  bufx2  dffhqnx1  invx2  nand2x1  nor2x1   total
     u_cdc              1/1    0/2       0/4    2/2      2/2     2/2    7/13
     u_regs             1/0    0/1       0/2    2/0      2/0     2/0     7/3
     total             2/87   0/89     0/178  4/174    4/174   4/174  14/876
   SPARES PASS  890 spares in 89 groups, every one of 16 units holds a group; 14 used as listed, 876 left as placed

The register port's group is again used up but for its buffer and flops, as in the earlier layout.
