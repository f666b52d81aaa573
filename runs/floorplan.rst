Floorplan at six lanes
======================

The floorplan script sizes the core from the synthesized area and then grows it, at the same 1.6:1
aspect, until the macro arrangement fits with the 14 um clearances. At six lanes the macros decide.

Outline
-------

.. list-table::
   :header-rows: 1

   * - bound
     - derivation
     - core height (um)
   * - 54% utilization
     - (11,489 um2 cells + 24,311 um2 macros) / 0.54 = 66,297 um2 at 1.6:1
     - 203.6
   * - bank rows
     - three lane cells of 2 x 33.25 + 25 um, 14 um apart, 302.5 um wide, at 1.6:1
     - 189.1
   * - middle band
     - 2 x 46.8 um of bank rows, plus two slice-buffer rows of 42 um 14 um apart, plus 14 um to
       each bank row: 93.6 + 98.0 + 28.0
     - 219.6

The core is therefore 352.51 x 220.32 um (height rounded up to 2.16 um, eight rows and 45 M4 tracks),
77,665 um2, with a 2.16 um margin to the die (356.83 x 224.64 um). The starting utilization is 46.1%
instead of 54%, and 48.8% after placement. A core of 54% would be about 326 x 204 um, which leaves a
middle band of 110 um, too low for two slice buffers stacked with their clearances.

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
     - 173.52, 0
     - MY, pins east into the lane channel
   * - banks, set 1
     - 58.32, 164.16, 270.00
     - 173.52, 0
     - R0, pins west into the lane channel
   * - header memories 0 and 1
     - 40.18
     - 81.55, 117.17
     - toward their logic in a trial placement (MY, pins east, in the last run)
   * - context memories 0 to 2
     - 175.82, 212.54, 243.65
     - 89.14
     - toward their logic in a trial placement (all R0, pins west, in the last run)
   * - slice buffers 0 and 2
     - 274.75
     - 61.15, 117.17
     - MY, pins east into the packer channel
   * - slice buffers 1 and 3
     - 311.47
     - 61.15, 117.17
     - R0, pins west into the packer channel

Lane channels are 25.07 um after rounding, lane cells 14.02 um apart. The context and packer channels
are 20 um. Every macro has a 2 um halo in which rows are cut, and soft placement blockages 8 um deep
cover the 14 channel mouths that face the middle band. The ingress keeps 40 um at the west end of the
middle band and the NAL writer 24 um at the east end.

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
placement. This costs about 2 s. In the last run it turned ``g_ctx[0]`` back to R0 and left the
header memories at MY. The 20 um channel between the first two context memories stays, with its
mouths blocked like the lane channels.

The check tolerates cells beside a macro, north or south of it, and fails only when their mean lies
behind the macro's back edge.

Not checked yet: routing through the 14 um gaps and channel mouths, which comes with global routing.
