Clock tree
==========

The tree follows *BABBLER-VLC specification*, section Clocking: a trunk from ``clk`` to balanced taps
over the two bank rows and the east region, LVT buffers, the SRAM clock pins hung early on the
register tree, at most 350 ps of insertion at SS and every flop and SRAM clock pin within 80 ps.

Structure
---------

``clk`` enters on the south edge at x = 153.8 um. A ``BUFx24`` root stands at the pin and drives the
trunk, which has a rule of double width and double spacing on M6 and M7 and is routed on those two
layers alone. Three ``BUFx16f`` taps stand at the centres of their registers:

.. list-table::
   :header-rows: 1

   * - tap
     - region
     - registers
     - centre (um, die)
   * - north
     - west of the packer channel, north half
     - 3,906
     - 85.7, 140.3
   * - south
     - west of the packer channel, south half
     - 3,547
     - 93.4, 69.3
   * - east
     - east of the middle of the packer channel
     - 5,653
     - 246.1, 105.0

The tree builder then builds a tree below each tap, below each of the twelve lane clock gates and on
``sys_clk``, with ``BUFx4`` to ``BUFx12f`` LVT buffers, 24 registers a leaf within 20 um and a 30 ps
limit. Each gate hangs on its nearest tap, since its own tree is as deep as a tap's tree is below it.
The south tap lies nearest the root, and its registers came 23 ps before the others'. Two ``BUFx12f``
ahead of it bring the three medians to 260.0, 267.5 and 257.3 ps.

The SRAM clock pins are off the net while the tree is built. Afterwards each region's SRAMs get a
``BUFx16f`` branch off their tap, and each SRAM a ``BUFx12f`` of its own beside its clock pin.

Figures
-------

Slow corner unless marked, wires estimated from the placement (trunk on M6 and M7, the rest of the tree
on M5), after the repair of the stage:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register arrival, slow
     - 243.5 to 299.1 ps, median 265.9
   * - SRAM clock pins, slow
     - 237.3 to 253.3 ps
   * - all sinks within, slow (limit 80)
     - 61.8 ps; most 299.1 ps (limit 350)
   * - register arrival, fast
     - 150.3 to 191.0 ps, median 166.6; SRAMs 150.1 to 165.6; all within 40.9 ps
   * - ``sys_clk``
     - 87.1 to 91.8 ps slow, 47.7 to 52.6 ps fast
   * - clock buffers
     - root, 3 taps, 2 trims, 3 SRAM branches, 21 SRAM buffers, and the builder's
   * - hold cells after the tree
     - 2,537 buffers, 210.2 um2 (1.5% of the cell area)
   * - hold cells after the global route
     - 3,883 buffers (2,395 ``BUFx2``, 1,488 ``BUFx4``), 326.5 um2 (2.4%)

What the tree builder reported for the three taps: latency 124 to 139 ps below each tap, skew 9 to
11 ps, slew at the registers 37 to 39 ps.

Trials
------

Arrivals from a global route of each trial (4 s), or from the placement where marked:

.. list-table::
   :header-rows: 1

   * - trial
     - registers (ps)
     - SRAMs (ps)
     - outcome
   * - gates left in the taps' trees (the builder's figures)
     - 110 to 216
     - 
     - the builder balances no branch behind a gate: the gated registers came 80 to 100 ps late
   * - gates on the trunk (placement)
     - 205 to 302
     - 
     - the gated registers 80 ps early
   * - gates on the taps, SRAMs straight on nets of the tree
     - 238 to 310
     - from 230
     - two SRAMs on one net (25 fF each) made its registers 40 ps late
   * - every last stage of the tree moved toward the median, with the SRAM buffers (placement)
     - 221 to 349
     - 215 to 349
     - did not settle: 134, 257 and 583 stages moved in three rounds, and the median rose; dropped
   * - SRAM branch off the tap, ``BUFx12f`` and ``BUFx6f``
     - 245 to 282
     - 233 to 263
     - SRAMs 0 to 28 ps early
   * - SRAM branch off the tap, one ``BUFx16f`` for all SRAMs of a region
     - 245 to 280
     - 243 to 320
     - slow edges at the SRAMs
   * - SRAM branch off the trunk, ``BUFx12f`` and ``BUFx6f``
     - 261 to 299
     - 193 to 226
     - 50 to 83 ps early, but 106 ps in all, over the limit
   * - SRAM branch off the trunk, ``BUFx4`` and ``BUFx6f``
     - 260 to 305
     - 264 to 317
     - SRAMs late
   * - a ``BUFx12f`` for each SRAM straight off its tap
     - 253 to 322
     - 187 to 244
     - 135 ps in all
   * - SRAM branch off the tap, ``BUFx16f`` and ``BUFx12f`` (adopted)
     - 246 to 278
     - 225 to 257
     - 52 ps in all

What misses the plan
--------------------

The SRAM clock pins come 13 to 29 ps before the registers' median, not about 50 ps. A branch from the
trunk gave the 50 ps but spread the SRAMs over 33 ps and broke the 80 ps limit, so the 50 ps hold of
the SRAM inputs at FF is met with hold buffers instead: 2.4% of the cell area, against the 10% limit.
The delay cells are free for hold repair, but with the LVT ones alone it chose buffers (see
``tools/README.rst``).

The taps are balanced by the medians of their registers, not by their own arrival: the south tap's
output comes 27 ps after the others' and its smaller tree makes that up.

On the extracted routed layout (``route.rst``) the registers and SRAMs lie between 238.4 and 303.7 ps,
65.3 ps apart, and the 454 port registers within 8.1 ps of the registers' mean; sign-off's ``clocks``
check passes with 52.6 ps of skew between registers joined by a path and 26.3 ps at the port
registers, 4 ps inside its 30 ps. Not tried: a tree balanced at the fast corner, where the spread is
smaller.
