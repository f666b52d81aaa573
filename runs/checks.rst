Flow checks
===========

``make ci-flow`` fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro placement or an unconnected supply, and ``make check-floorplan`` holds the placed DEF to the
floorplan and scan targets. Each check was run once on a good input and once on a bad one made for it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result on the bad input
   * - floorplan check: macros, orientation, pins
     - placed DEF with header memory 0 turned from MY to MX and ``q_valid`` moved to the south edge
     - three failures, exit 1: ``turned MX``, ``faces west, its logic lies east``,
       ``q_valid off the west edge``
   * - floorplan check: scan
     - placed DEF with the scan input of one flop cut from its net
     - exit 1: ``chain 10 forks or breaks``, 821 flops on no chain
   * - floorplan check: orientation
     - the first real placement, context memories all facing west
     - exit 1: ``g_ctx[0] faces west, its logic lies east`` (see ``floorplan.rst``)
   * - floorplan check: macros
     - a placement whose context row and slice buffers were rounded toward each other
     - exit 1: slice buffer 13.95 um from a context memory and 13.68 um from a bank
   * - floorplan check: middle band
     - placed DEF with slice buffer 3 raised to y = 120 um (die)
     - exit 1: ``context and slice-buffer macros at 2 heights``, with the macro and keep-out faults
       that the move causes
   * - floorplan check: middle band
     - placed DEF with slice buffer 3 moved 6.6 um east
     - exit 1: ``slice-buffer row 116.59 um long``, and the macro off the grid
   * - constraints that match nothing
     - a layout log with a port that is not found
     - exit 1
   * - untimed endpoints (``check_constraints``)
     - the placed database with the output delay of ``q_ready`` removed
     - error: the constraints leave ports or endpoints untimed
   * - supplies (``check_supplies``)
     - the placed database with the VDD pin of one cell disconnected
     - error: 1 supply pin on no net
   * - equivalence (``make equivalence``)
     - a reference written from RTL that had changed in the work tree after synthesis
     - not equivalent (exit 1) at ``q_ready``, 129 registers of the reference without partner

The two macro faults in the table were real: the first script rounded the context row and the slice
buffers to the grid toward their neighbours, which took 0.05 um and 0.32 um off the 14 um clearance.
Positions are now rounded away from the neighbour and fitted within the band.

The equivalence failure was a fault of the flow, not of the netlist: the reference was read from the
work tree while another unit's RTL was being edited. Synthesis now reads a copy of the RTL in
``build/babbler_vlc/synth_rtl``, and the reference is written from the same copy. The next run was
equivalent (exit 0).

The macro check reads legality from the DEF (inside the core, on the site and track grid, no overlap,
flush or at least 14 um from the core edge and from each other). The supply check also runs the power
grid's connectivity check on VDD and VSS, which found every shape connected.
