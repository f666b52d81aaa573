Trial synthesis at four and six lanes
=====================================

Both runs synthesize the RTL of commit fa36ea0+ with ``make trial``, which passes ``LANES`` as a top
parameter. Synthesis targets the slow corner with LVT and RVT cells, keeps every register, and uses
the functional constraints.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - buffers and inverters
     - clock gates
     - cell area (um2)
     - macros
     - macro area (um2)
   * - 4
     - 63,720
     - 12,983
     - 12,770
     - 8
     - 8,893
     - 17
     - 17,643
   * - 6
     - 81,787
     - 16,346
     - 15,803
     - 12
     - 11,403
     - 21
     - 23,713

Six lanes is the only count of the two that meets the throughput budget of the architecture (116
cycles a macroblock against at most 124), so the flow builds ``LANES = 6``. The design is then 64%
over the planned 50,000 cells, of which about a fifth are buffers and inverters. It stays within the
specification's ceiling of 100,000 cells. Each lane adds about 9,000 cells and 1,250 um2.

Synthesis estimated that six lanes meet the 1021 ps clock with 21 ps to spare after layout. Its own
timing without wires or repair reads -294 ps, into the chunk queue of the lane packer
(``u_pack.queue``), and placement then closes it.

Macro areas here are Liberty areas. The floorplan takes the LEF outlines, which give 24,311 um2 at
six lanes.