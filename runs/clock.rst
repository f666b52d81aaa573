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

The SRAM clock pins come 13 to 29 ps before the registers' median, not about 50 ps. A branch off the
trunk gave the 50 ps, but it spread the SRAMs over 33 ps and put 106 ps between the first and the last
sink, over the 80 ps limit (see the trials above). The 50 ps hold of the SRAM inputs at FF is therefore
met by hold buffers. The delay cells are free for hold repair, but with the LVT ones alone it chose
buffers (*Tools*, section Notes).

The routed layout keeps the same lead. In a timing session on the routed database of 3bb6696 (both
corners, constraints ``func``, wires extracted with the platform's ``rcx_patterns.rules``, the late
derate of the constraints included) the SRAM clock pins arrive 14.7 to 28.8 ps before the registers'
median at SS and 4.7 to 17.7 ps before it at FF.

Hold at the SRAM inputs is taken from sign-off's timing tables of the run ``signoff run
signoff/babbler_vlc.toml --only slack,electrical,clocks,placement,routing,grid,macros,lvs`` on the
layout of 0bf72a3, which the rebuild of 3bb6696 reproduces (95,731 cells, 1,064,470 vias, 894,587 um
of wire). The hold buffers were counted in the routed database of 3bb6696: a buffer counts for the
SRAMs when its fan-out reaches an SRAM input through buffers alone.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst hold slack at an SRAM input, FF (estimate)
     - +9.9 ps, ``g_lane[3].g_set[0].u_bank`` at ``wd_in[8]``
   * - worst by pin, FF (estimate)
     - ``wd_in`` +9.9, ``addr_in`` +12.2, ``we_in`` +20.7, ``ce_in`` +21.0 ps
   * - worst at SS and TT (estimate)
     - +78.0 and +35.2 ps
   * - timed SRAM inputs
     - 3,758 (74 more are tied off)
   * - first whole sign-off, 9376bc1, FF (estimate)
     - +12.0 ps at ``g_ctx[2].u_ctx_mem`` ``wd_in[5]``
   * - hold buffers whose fan-out reaches an SRAM input
     - 976 (806 ``BUFx2``, 170 ``BUFx4``), 76.1 um2; 457 of them drive an SRAM pin directly
   * - hold buffers in all
     - 3,883, 326.5 um2 (2.4% of the cell area, limit 10%)

The SRAM figures are estimates. The 50 ps hold is the typical view's own value at every corner, and
the constraints leave it as it is, since the 1.10 check derate applies to setup. Our own timing
session gives +11.3 ps at the same ``wd_in[8]``. On that path the launching register hangs on an early
leaf of the south tap, 12 ps ahead of the SRAM's clock at FF, so the lead does not help there.

The taps are balanced by the medians of their registers, not by their own arrival: the south tap's
output comes 27 ps after the others' and its smaller tree makes that up.

On the extracted routed layout (*Clock tree to GDS*) the registers and SRAMs lie between 238.4 and
303.7 ps, 65.3 ps apart, and the 454 port registers within 8.1 ps of the registers' mean. Sign-off's
``clocks`` check passes with 52.6 ps of skew between registers joined by a path and 26.3 ps at its
486 port registers, 24.8 ps inside its limit of 51.05 ps (next section). Not tried: a tree balanced at
the fast corner, where the spread is smaller.

Port registers against the mean arrival
---------------------------------------

Sign-off's ``clocks`` check holds the port registers of each clock within 5% of the clock's period of
the mean arrival at its registers. That is 51.05 ps for ``clk`` in ``func`` at every corner, 250 ps
for ``sys_clk``, and 500 ps for both in ``shift``. Its port registers of ``clk`` are the 486 registers
on paths from or to a port that is timed against the mean arrival: the 454 at the ``q_`` and
``m_axis_`` ports, and the first and last flop of each of the 16 core scan chains, since
``scan_in[15:0]`` and ``scan_out[15:0]`` are timed the same way in ``func``. The figures below come
from the check items ``port_skew/func/<corner>/clk`` of the two saved runs:

.. list-table::
   :header-rows: 1

   * - corner
     - 0bf72a3, ``--only`` run
     - margin to 51.05 ps
     - 9376bc1, whole run
     - margin
   * - SS
     - 26.3 ps
     - 24.8 ps
     - 24.6 ps
     - 26.4 ps
   * - TT
     - 17.9 ps
     - 33.1 ps
     - 17.3 ps
     - 33.7 ps
   * - FF
     - 13.5 ps
     - 37.6 ps
     - 13.1 ps
     - 37.9 ps

In ``shift`` the same arrivals stand against 500 ps. The specification's own limit of 30 ps covers the
``q_`` and ``m_axis_`` registers alone, and ``make check-clocks`` holds them to it.

The spread is set by scan chain ends in the lanes' capture stages, behind the lane clock gates. The
extreme registers at SS, from sign-off's arrivals on 0bf72a3 (mean 257.9 ps over the 16,178
registers of ``clk``), with the tap and clock gate that their clock passes:

.. list-table::
   :header-rows: 1

   * - register
     - port
     - edge
     - tap
     - clock gate
     - against the mean
   * - ``g_lane[5].u_lane.capture1[109]``
     - ``scan_out[0]``
     - south, scan pins
     - ``clk_tap_east``
     - lane 5, ``u_capture_gate1``
     - +26.3 ps
   * - ``g_lane[5].u_lane.capture1[94]``
     - ``scan_in[1]``
     - south, scan pins
     - ``clk_tap_east``
     - lane 5, ``u_capture_gate1``
     - +26.2 ps
   * - ``g_lane[3].u_lane.capture0[140]``
     - ``scan_in[0]``
     - south, scan pins
     - ``clk_tap_south``
     - lane 3, ``u_capture_gate0``
     - +24.0 ps
   * - ``g_lane[0].u_lane.capture1[167]``
     - ``scan_out[14]``
     - south, scan pins
     - ``clk_tap_north``
     - lane 0, ``u_capture_gate1``
     - -19.0 ps
   * - ``u_mb_control.q_redo_slice_mb[8]``
     - ``q_redo_slice_mb[8]``
     - west, quantizer
     - ``clk_tap_south``
     - none
     - +4.9 ps
   * - ``u_ingress.edge_data[199]``
     - ``q_data[199]``
     - west, quantizer
     - ``clk_tap_north``
     - none
     - -7.1 ps
   * - ``u_nal_writer.m_axis_tdata[12]``
     - ``m_axis_tdata[12]``
     - east, stream
     - ``clk_tap_east``
     - none
     - -3.5 ps
   * - ``u_nal_writer.skid_dest[0]``
     - ``m_axis_tready``
     - east, stream
     - ``clk_tap_east``
     - none
     - -5.2 ps

None of the 454 registers at the ``q_`` and ``m_axis_`` ports is behind a clock gate. The west
quantizer registers hang on the north tap (236 registers, -7.1 to -3.0 ps) and on the south tap (61,
+1.7 to +4.9 ps), the east stream registers on the east tap (156, -5.2 to -3.5 ps), and the reset
synchronizer's second stage, which feeds ``q_ready``, ``q_redo_valid`` and ``m_axis_tvalid``, on the
south tap (+3.7 ps). Of the 32 scan chain ends, the seven in capture stages lie from -19.0 to +26.3 ps
and the other 25 within 6.1 ps. A gate hangs on its nearest tap, and its own tree is balanced within
itself only, so its registers can land up to 26 ps from the mean. The taps and gates were read from
the routed database of 3bb6696, the arrivals from the sign-off run on 0bf72a3. The flow is unchanged:
where the stitching ends the chains decides this figure, not the stream ports.

On the final layout (M8 at 10.8 um, commit aa74eb3) the final whole sign-off reads 27.4 ps at SS,
18.1 ps at TT and 13.3 ps at FF, at the same lane 5 capture register, which leaves 23.7 ps of the
51.05 ps at SS. The ``q_`` and ``m_axis_`` registers lie within 8.4 ps of the mean there
(``make check-clocks``, limit 30 ps). Both already keep more than the 8 ps of margin wanted for later
ECOs, so the tree was left as it is.
