Placement at six lanes
======================

The placed design of the last run (commit 856456f+, the 54% outline of ``floorplan.rst``) meets the
1021 ps clock at the slow corner in mode ``func`` with +35.8 ps of setup slack, against a goal of no
worse than -51 ps at this stage. The timing includes the SDFH scan flops, the twelve lane clock gates,
5% derates on cells and nets (10% on the SRAMs), 30 ps of setup uncertainty, and wires estimated from
the placement. Clocks are still ideal.

Flow
----

A first global placement gives the flops their places, the 17 scan chains are stitched by location,
and a timing-driven placement goes on from there. Every port that switches gets a buffer (305 at
inputs and 167 at outputs), repair fixes slew and load (209 buffers, 190 cells resized), and the
cells are legalized.

.. list-table::
   :header-rows: 1

   * - figure
     - 46%, bec45e5+
     - 54%, 95050bf+
     - 54%, 856456f+
   * - worst setup slack
     - +1.9 ps
     - +31.7 ps
     - +35.8 ps
   * - total negative slack
     - 0
     - 0
     - 0
   * - worst hold slack, ideal clocks
     - +13.3 ps
     - +12.9 ps
     - +12.8 ps
   * - standard cells, taps aside
     - 90,127 (13,267 um2)
     - 90,310 (13,278 um2)
     - 91,493 (13,343 um2)
   * - utilization, cells, taps and macros over the core
     - 48.8%
     - 56.4%
     - 56.5%
   * - scan chains
     - 16 of 1,011 or 1,012 flops on ``clk``, one of 292 on ``sys_clk``
     - the same
     - the same

Worst paths
-----------

At 54% on 95050bf+ the worst path was a 12-stage ``FAx1`` carry chain in the header unit::

    Startpoint: u_header.u_mvpred.s3_predicted[0]$_DFF_P_
    Endpoint: u_header.u_mvpred.mvd_x[13]$_DFFE_PP_
                                 947.5   data required time
                                -915.8   data arrival time
                                  31.7   slack (MET)

On 856456f+ it is a lane's packing queue::

    Startpoint: g_lane[0].u_lane.element_word[21]$_DFFE_PP_
    Endpoint: g_lane[0].u_lane.u_pack.queue[3][18]$_DFFE_PP_
                                 958.6   data required time
                                -922.8   data arrival time
                                  35.8   slack (MET)

The reset path to ``q_redo_valid``, worst at 46% (+1.9 ps), has over 100 ps of slack at 54%.

Every group of endpoints within 100 ps of failing on 856456f+, from ``placed.units.rpt``:

.. list-table::
   :header-rows: 1

   * - from, to
     - worst slack (ps)
     - ends
     - worst path
   * - ``g_lane[0]``
     - 35.8
     - 137
     - ``element_word[21]`` to ``u_pack.queue[3][21]``
   * - ``g_lane[1]``
     - 47.6
     - 6
     - ``pending_set`` to ``block_total[3]``
   * - ``u_packer``
     - 56.3
     - 4
     - ``ep_flags[0]`` to ``ep_count[12]``
   * - ``g_lane[4]``
     - 57.3
     - 7
     - ``pending_set`` to ``block_total[3]``
   * - ``g_lane[5]``
     - 61.6
     - 6
     - ``pending_set`` to ``block_total[2]``
   * - ``g_lane[3]``
     - 63.5
     - 7
     - ``pending_set`` to ``block_total[3]``
   * - ``u_header``
     - 72.3
     - 40
     - ``u_mvpred.s3_predicted[0]`` to ``u_mvpred.mvd_x[42]``
   * - ``g_lane[2]``
     - 81.9
     - 8
     - ``pending_set`` to ``block_total[3]``

The bank reads into the capture flops and the slice-buffer paths do not appear within 100 ps.

Times
-----

From a clean build with 6 threads: synthesis about 30 s, floorplan 7 s, placement 30 s, floorplan
check 28 s, equivalence check 40 s (at 46%). Early sign-off on the placed DEF takes 5 to 6 minutes.
