Placement at six lanes
======================

The last placed design (commit bec45e5+) meets the 1021 ps clock at the slow corner in mode ``func``
with +1.9 ps of setup slack, against a goal of no worse than -51 ps at this stage. The timing
includes the SDFH scan flops, the twelve lane clock gates, 5% derates on cells and nets (10% on the
SRAMs), 30 ps of setup uncertainty, and wires estimated from the placement. Clocks are still ideal.

Flow
----

A first global placement gives the flops their places, the 17 scan chains are stitched by location,
and a timing-driven placement goes on from there. Every port that switches gets a buffer (303 at
inputs and 167 at outputs), repair fixes slew and load (235 buffers, 204 cells resized), and the
cells are legalized.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack
     - +1.9 ps
   * - total negative slack
     - 0
   * - worst hold slack, ideal clocks
     - +13.3 ps
   * - standard cells, taps aside
     - 90,127 (13,267 um2)
   * - utilization, cells, taps and macros over the core
     - 48.8%
   * - scan chains
     - 16 of 1,011 or 1,012 flops on ``clk``, one of 292 on ``sys_clk``

Worst path::

    Startpoint: u_rst_sync.u_sync.sync_stage2$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: q_redo_valid (output port clocked by clk)
                                 481.0   data required time
                                -479.1   data arrival time
                                   1.9   slack (MET)

The synchronized core reset clears ``q_ready`` and ``q_redo_valid`` at the ports, and it reaches
them through the buffer tree of a net that resets the whole core, so the port path carries that
tree and the output buffer. It lost 24.5 ps when the port buffers came in (from +26.4 ps). A copy of
the reset for the port gates alone would take it off the tree.

Worst paths by unit
-------------------

Every group of endpoints within 100 ps of failing, from ``placed.units.rpt``:

.. list-table::
   :header-rows: 1

   * - from, to
     - worst slack (ps)
     - ends
     - worst path
   * - ``u_rst_sync``, ports
     - 1.9
     - 2
     - ``sync_stage2`` to ``q_redo_valid``
   * - ``g_lane[1]``
     - 38.9
     - 5
     - ``pending_set`` to ``block_total[3]``
   * - ``u_header``
     - 52.4
     - 48
     - ``u_mvpred.s3_predicted[0]`` to ``u_mvpred.mvd_x[38]``
   * - ``g_lane[4]``
     - 53.4
     - 8
     - ``pending_set`` to ``block_total[3]``
   * - ``g_lane[3]``
     - 57.6
     - 26
     - ``pending_set`` to ``block_total[3]``
   * - ``g_lane[5]``
     - 63.8
     - 3
     - ``pending_set`` to ``block_total[3]``
   * - ``g_lane[0]``
     - 64.7
     - 15
     - ``entry_magnitude[2]`` to ``element_length[2]``
   * - ``g_lane[2]``
     - 69.4
     - 6
     - ``pending_set`` to ``block_total[3]``
   * - ``u_ingress``
     - 90.7
     - 7
     - ``skid_count[0]`` to ``count_nonzero[8]``
   * - ``u_nal_writer``
     - 99.5
     - 1
     - ``mark_ep[0]`` to ``expand_count[3]``

The lanes' ``pending_set`` register drives every block register of the lane and reaches the
``block_total`` sums through a full-adder chain. The same lane logic was the worst path in every
earlier placement of the day, from -37.9 to +61.9 ps as the RTL changed. The bank reads into the
capture flops do not appear within 100 ps.

Times
-----

From a clean build with 6 threads: synthesis 24 s, floorplan 7 s, placement 28 s, floorplan check
28 s, equivalence check 40 s. Early sign-off on the placed DEF takes 5 to 6 minutes.

Not checked at this stage: hold with a built clock tree, routing congestion, the slow corner against
extracted parasitics, and the fast corner.
