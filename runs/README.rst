Runs
====

Each row is one run of the flow from a clean build, with the figures of the last stage it reached.
Up to placement, slacks are at the slow corner in mode ``func``, with ideal clocks and wires estimated
from the placement; after the clock tree, setup is the worst of the slow and fast corners and hold the
worst of both (the fast one), on estimated, global-route or extracted wires as the stage has them.
Overflow is the global route's, DRC the detailed router's count. Area is the standard-cell area
without taps, fillers and macros, and cells counts the standard cells without taps and fillers. A
commit marked + was run with files in the work tree that were not yet committed: RTL for the first six
rows, the flow's own files after that. The first four runs read the same RTL, the next two a later
version, and the 54% runs the RTL of their commits.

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
   * - 54%, slice buffers in a row facing west
     - 2026-12-20
     - 95050bf+
     - placement
     - -6.4
     - -7.1
     - +13.0
     - 
     - 
     - 13,279
     - 90,313
   * - 54%, slice buffers in facing pairs
     - 2026-12-20
     - 95050bf+
     - placement
     - +31.7
     - 0
     - +12.9
     - 
     - 
     - 13,278
     - 90,310
   * - clock tree trials, ten variants
     - 2026-12-20
     - 95050bf+, 856456f+
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - clock tree to the plan, routed
     - 2026-12-20
     - 856456f+
     - GDS
     - +45.1
     - 0
     - +8.2
     - 0
     - 0
     - 13,826
     - 95,829
   * - supply stacks of six rows, routed
     - 2026-12-20
     - 856456f+
     - GDS
     - +105.1
     - 0
     - +5.9
     - 0
     - 0
     - 13,859
     - 95,731
   * - ECO stage added, clean clone (``make signoff``)
     - 2026-12-20
     - 9dac468
     - GDS, sign-off
     - +105.1
     - 0
     - +5.9
     - 0
     - 0
     - 13,859
     - 95,731
   * - M8 mesh at 10.8 um
     - 2026-12-20
     - e5a98b7
     - GDS
     - +48.0
     - 0
     - +8.1
     - 0
     - 0
     - 13,807
     - 95,872
   * - capture pass in the ECO stage, 20 ps crossing hold uncertainty
     - 2026-12-21
     - 5a6d68c
     - GDS
     - +48.0
     - 0
     - +8.0
     - 0
     - 0
     - 13,825
     - 96,079
   * - release 1.0.1, clean clone (``make signoff``)
     - 2026-12-21
     - c349955
     - GDS, sign-off
     - +48.0
     - 0
     - +8.0
     - 0
     - 0
     - 13,825
     - 96,079
   * - release 1.1, ECO ``nonref`` on the release 1.0.1 layout, clean clone (``make signoff``)
     - 2026-12-21
     - 6987fb3
     - GDS, sign-off
     - +38.5
     - 0
     - +8.0
     - 0
     - 0
     - 13,828
     - 96,108
   * - speed grade at 907.7 ps, synthesis at the new period with SLVT, one thread
     - 2026-12-21
     - 2cea302+
     - ECO, GDS
     - +13.9
     - 0
     - +6.0
     - 0
     - 0
     - 13,866
     - 96,349
   * - speed grade, release 1.0.1's pins, four threads
     - 2026-12-21
     - ef9acf4
     - ECO, GDS, views
     - +34.4
     - 0
     - +4.2
     - 0
     - 0
     - 13,933
     - 96,031
   * - speed grade, sign-off's extraction, budgets in ns, free test pins in the ECO, four threads
     - 2026-12-21
     - 5dcef90
     - ECO, GDS, views
     - +54.4
     - 0
     - +6.3
     - 0
     - 0
     - 14,011
     - 96,630
   * - release 1.2, the speed grade beside releases 1.0.1 and 1.1, clean clone (``make signoff``)
     - 2026-12-21
     - 7601458
     - GDS, views, sign-off
     - +54.4
     - 0
     - +6.3
     - 0
     - 0
     - 14,011
     - 96,630
   * - power derivative, the wrapper's ICGx2 at each SRAM pin, four threads
     - 2026-12-22
     - 035181d+
     - clock tree (later stages not recorded)
     - +32.4
     - 0
     - +5.2
     - 
     - 
     - 14,003
     - 98,054
   * - power derivative, ICGx8DC at each SRAM pin, scan_in buffers at their pins, spare cells, four threads
     - 2026-12-22
     - 594ee88
     - ECO, GDS, views
     - +52.3
     - 0
     - +5.4
     - 0
     - 0
     - 14,075
     - 98,509
   * - release 1.3, the power derivative beside releases 1.0.1, 1.1 and 1.2, clean clone (``make signoff``)
     - 2026-12-22
     - 885d455
     - GDS, views, sign-off
     - +52.3
     - 0
     - +5.4
     - 0
     - 0
     - 14,075
     - 98,509
   * - release 1.4, the metal-only ECO on release 1.3's routed layout beside the four releases, clean
       clone (``make signoff``); its route is incremental, with no global route of its own
     - 2026-12-22
     - 6cceb97
     - ECO, GDS, views, sign-off
     - +52.3
     - 0
     - +5.4
     - 
     - 0
     - 14,075
     - 98,509
   * - release 1.0.1 with the register-port reset mend, its pins from the views' pin table, clean
       clone (``make signoff``, stages built at a5d2c59 taken as built)
     - 2026-12-23
     - c3180f4
     - GDS, views, sign-off
     - +42.5
     - 0
     - +7.0
     - 0
     - 0
     - 13,800
     - 95,258
   * - release 1.1, ECO ``nonref`` on that layout, the same run
     - 2026-12-23
     - c3180f4
     - GDS, views, sign-off
     - +42.5
     - 0
     - +7.0
     - 0
     - 0
     - 13,803
     - 95,294
   * - release 1.2, the speed grade with the mend, the same run
     - 2026-12-23
     - c3180f4
     - GDS, views, sign-off
     - +33.8
     - 0
     - +6.7
     - 0
     - 0
     - 13,824
     - 95,822
   * - release 1.3, the power derivative with the mend and the limits repaired with the scan enable
       free, the same run
     - 2026-12-23
     - c3180f4
     - GDS, views, sign-off
     - +45.6
     - 0
     - +5.5
     - 0
     - 0
     - 14,089
     - 98,177
   * - release 1.4, the metal-only ECO on that layout, the same run; its route is incremental
     - 2026-12-23
     - c3180f4
     - ECO, GDS, views, sign-off
     - +45.6
     - 0
     - +5.5
     - 
     - 0
     - 14,089
     - 98,177
   * - release 1.0.1 with the shadow copy's own load enable, clone with its build kept (``make
       signoff`` with ``--release``)
     - 2026-12-23
     - 3f8e040
     - GDS, views, sign-off
     - +8.5
     - 0
     - +6.9
     - 0
     - 0
     - 13,846
     - 95,365
   * - release 1.1, ECO ``nonref`` on that layout, the same run
     - 2026-12-23
     - 3f8e040
     - GDS, views, sign-off
     - +57.0
     - 0
     - +6.9
     - 0
     - 0
     - 13,851
     - 95,405
   * - release 1.2, the speed grade, the same run
     - 2026-12-23
     - 3f8e040
     - GDS, views, sign-off
     - +33.0
     - 0
     - +5.1
     - 0
     - 0
     - 13,837
     - 95,840
   * - release 1.3, the power derivative, the same run
     - 2026-12-23
     - 3f8e040
     - GDS, views, sign-off
     - +80.3
     - 0
     - +6.8
     - 0
     - 0
     - 14,194
     - 98,713
   * - release 1.4, the metal-only ECO on that layout, the same run; its route is incremental
     - 2026-12-23
     - 3f8e040
     - ECO, GDS, views, sign-off
     - +80.3
     - 0
     - +6.7
     - 
     - 0
     - 14,194
     - 98,713
   * - release 1.4 again, its route holding every net outside the plan, on release 1.3's layout of the
       row above, in ``make signoff`` at 412a812
     - 2026-12-23
     - 412a812
     - ECO, GDS, views, sign-off
     - +80.3
     - 0
     - +6.6
     - 
     - 0
     - 14,194
     - 98,713

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - decided
   * - ``lanes.rst``
     - cell counts at four and six lanes
   * - ``floorplan.rst``
     - outline at 54%, the slice-buffer row and the context row
   * - ``constraints.rst``
     - treatment of the reset pins
   * - ``placement.rst``
     - timing after placement, worst paths by unit, stage times
   * - ``clock.rst``
     - the clock tree's trunk, taps, gates and SRAM branches, and the trials behind them
   * - ``route.rst``
     - each stage's figures from the clock tree to the GDS, sign-off on the routed DEF, stage times
   * - ``checks.rst``
     - the flow's own checks, each seen to fail on a bad input
   * - ``eco.rst``
     - the ECO stage on the routed database, its repair path on a trial floor, and its capture pass
   * - ``power.rst``
     - power and static IR drop, and how sign-off counts the SRAMs
   * - ``picture.rst``
     - the routed picture by unit
   * - ``signoff.rst``
     - the whole sign-off runs, their failures and fixes
   * - ``views.rst``
     - the hand-off views, their read-back check and the models against the block
   * - ``release.rst``
     - releases 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.4: commands, verdicts, checksums, and targets against
       results, and the make targets
   * - ``eco_nonref.rst``
     - the layout ECO of non-reference P pictures (release 1.1) on the release 1.0.1 database, and its
       whole sign-off
   * - ``babbler_vlc_fast.rst``
     - the speed grade at 907.7 ps: release 1.0.1 timed at the new period by cause, the plan, the
       flow's parasitics against sign-off's and their calibration, the grade's runs and its whole
       sign-offs
   * - ``babbler_vlc_lp.rst``
     - the power derivative: release 1.0.1's power by kind and unit, the SRAMs' accesses, the plan, the
       SRAM clock gates and their size, power, the scan inputs and the models at 40 ps
   * - ``babbler_vlc_lp_mtu.rst``
     - release 1.4, the metal-only ECO of the ``MTU`` reset value on release 1.3's routed layout: the
       plan from its final netlist, the trial routes, the layout run and its sign-off

``babbler_vlc_placed.png`` is the placed layout of the last run in the table before the speed grade's
rows, without wires, and ``babbler_vlc_routed.png`` the routed layout with the cells coloured by unit,
the SRAMs and the channels between them, and the signal wires of M2 to M7 as a faint overlay
(``picture.rst``). ``babbler_vlc_small.png`` is the routed picture scaled to 600 pixels wide by
``make picture-small``. ``babbler_vlc_fast_routed.png`` and ``babbler_vlc_lp_routed.png`` are the
routed layouts of the speed grade and the power derivative (``make fast-picture``, ``make lp-picture``).
``babbler_vlc_lp_mtu_eco.png`` shows release 1.4's new and removed M2 to M4 shapes around each copy's
flip-flops and spares against release 1.3's GDS (``make mtu-picture``).
