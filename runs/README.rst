Runs
====

Each row is one run of the flow from a clean build. The flow stops at placement for now, so overflow
and DRC are not measured yet. Slacks are at the slow corner in mode ``func``, with ideal clocks and
wires estimated from the placement. Area is the standard-cell area without taps and macros, and
cells counts the standard cells without taps. A commit marked + was run with RTL in the work tree
that was not yet committed (the lanes, packer, NAL writer and register units). The first four runs
read the same RTL, and the last two a later version of it.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - trial, four lanes
     - 2026-12-20
     - fa36ea0+
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,893
     - 63,720
   * - trial, six lanes
     - 2026-12-20
     - fa36ea0+
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,403
     - 81,787
   * - context row facing west
     - 2026-12-20
     - fa36ea0+
     - placement
     - +22.4
     - 0
     - -5.7
     - 
     - 
     - 13,166
     - 89,326
   * - context pair across a channel
     - 2026-12-20
     - fa36ea0+
     - placement
     - +61.9
     - 0
     - -5.1
     - 
     - 
     - 13,132
     - 88,637
   * - memories turned by a trial placement
     - 2026-12-20
     - bec45e5+
     - placement
     - +26.4
     - 0
     - -6.3
     - 
     - 
     - 13,226
     - 89,657
   * - buffers at the ports
     - 2026-12-20
     - bec45e5+
     - placement
     - +1.9
     - 0
     - +13.3
     - 
     - 
     - 13,267
     - 90,127

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - decided
   * - ``lanes.rst``
     - cell counts at four and six lanes
   * - ``floorplan.rst``
     - outline, macro arrangement and the context row
   * - ``constraints.rst``
     - treatment of the reset pins
   * - ``placement.rst``
     - timing after placement, worst paths by unit, stage times
   * - ``checks.rst``
     - the flow's own checks, each seen to fail on a bad input

``babbler_vlc_placed.png`` is the placed layout of the last run in the table.
