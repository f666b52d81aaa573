Routed layout picture
=====================

The routed picture (``babbler_vlc_routed.png``) shows the whole die at 4 pixels per micron, 1355 x
939 pixels with the legend below it. The SRAM macros are mid-grey blocks with a dark outline, and the
standard cells are filled with the colour of their unit. Taps and fillers are not drawn, so the
channels between the macro rows, the keep-outs around the macros and the empty parts of the rows show
as white. The signal wires on M2 to M7 lie over the cells as a faint grey haze whose opacity follows
the wire count of each pixel, up to 35% at 24 wires, so that wiring is seen without hiding the cells.
The die outline is drawn solid and the core outline (the extent of the rows) dashed.

Each pixel is blended from a grid four times finer in each direction, so a pixel that is only partly
covered by cells is lighter than a full one.

Units
-----

A cell takes its unit from its instance name where the name has one. Synthesis flattens the design
and numbers most of the combinational cells (``_123456_``), and the repair buffers are named
``rebuffer``, ``remap``, ``input``, ``output`` and ``load_slew``. These cells take the unit that most
of their neighbours have, counted over the nets of at most 64 cells, and the vote is repeated until no
cell changes. Only the ten units in the first rows of the table vote. A cell whose nets reach only
ports, macros, clock buffers or hold buffers stays in ``other``.

.. list-table::
   :header-rows: 1

   * - legend
     - instances
     - colour (RGB)
   * - lane 0 to lane 5
     - ``g_lane[0]`` to ``g_lane[5]``
     - 228,26,28 / 255,127,0 / 230,200,0 / 77,175,74 / 0,190,200 / 55,90,220
   * - header
     - ``u_header``
     - 152,78,163
   * - ingress
     - ``u_ingress``
     - 247,129,191
   * - packer, slice header, NAL writer
     - ``u_packer``, ``u_slice_header``, ``u_nal_writer``
     - 150,95,40
   * - control, CDC, reset sync
     - ``u_mb_control``, ``u_regs``, ``u_cdc``, ``u_rst_sync``, ``u_sys_rst_sync``
     - 20,110,100
   * - clock tree
     - ``clk_root*``, ``clk_tap*``, ``clk_trim*``, ``clk_macro*``, and the tree builder's
       ``clkbuf*``, ``clkload*`` and ``clkinv*``
     - 0,0,0
   * - hold buffers
     - ``hold*``
     - 170,240,0
   * - other
     - the rest
     - 210,200,160
   * - SRAM macros
     - class BLOCK in the LEF
     - 150,150,150

Run
---

The picture was made with ``make picture-routed PICTURE_DEF=build/babbler_vlc/routed.def`` at the
commit that adds this record. The DEF is the routed layout written by the route stage on 2026-12-20
(95,731 cells, the count its ``routed.summary`` gives). The build folder does not record which flow
commit wrote it. By default the target reads ``$(BUILD)/final.def``, which did not exist yet. The run
took 35 s and 1.2 GB. The script printed the split below, and the areas are the cells' LEF areas.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - by name
     - by vote
     - area (um2)
   * - lane 0
     - 9,050
     - 1,417
     - 7,633
     - 1,319.6
   * - lane 1
     - 8,880
     - 1,417
     - 7,463
     - 1,290.3
   * - lane 2
     - 8,825
     - 1,417
     - 7,408
     - 1,293.9
   * - lane 3
     - 9,010
     - 1,417
     - 7,593
     - 1,301.6
   * - lane 4
     - 8,639
     - 1,417
     - 7,222
     - 1,271.6
   * - lane 5
     - 8,612
     - 1,417
     - 7,195
     - 1,268.9
   * - header
     - 9,731
     - 1,973
     - 7,758
     - 1,485.9
   * - ingress
     - 15,451
     - 3,415
     - 12,036
     - 2,268.3
   * - packer, slice header, NAL writer
     - 8,148
     - 1,741
     - 6,407
     - 1,254.6
   * - control, CDC, reset sync
     - 3,705
     - 856
     - 2,849
     - 574.3
   * - clock tree
     - 922
     - 922
     - 0
     - 150.7
   * - hold buffers
     - 3,883
     - 3,883
     - 0
     - 326.5
   * - other
     - 875
     - 0
     - 0
     - 52.6

Of the 875 cells left in ``other``, 298 are numbered cells, 260 input buffers, 243 repair buffers and
74 buffers beside the context and header SRAMs.

Checks and limits
-----------------

The script stops with an error when the numbers of components or nets differ from those the DEF
declares, when a master is missing from the LEFs, when a routing entry of the NETS section is neither
a wire, a via nor a patch, and when the DEF is missing. Each was seen to fail once, on copies of the
routed DEF with a declared count changed by one, one master renamed or one wire given an unknown
keyword, and on a missing file.

The vote was compared once with a picture drawn from the names alone: the named registers of every
unit lie in the same regions that the vote colours. The vote is not otherwise checked against the
hierarchy, which the flat netlist no longer has. Special nets (the power grid) and the wires on M1, M8
and M9 are not drawn.

Release 1.0.1
-------------

The committed picture is now that of release 1.0.1: ``make picture-routed`` at 880bd8f on the
``final.def`` that ``make signoff`` built on a clean clone of c349955 (SHA-256 ``78bee3c1...``), 33 s.
It has 96,079 cells, 207 more than release 1.0, all of them hold buffers of the capture pass on the
paths between the two clocks, which lie between x 235 and 308 um and y 42 and 94 um, beside the
``vlc_cdc`` and register port cells in the south-east. The script's split:

.. code-block:: text

   unit                                 cells  by name   by net   area um2
   lane 0                                9046     1417     7629     1308.4
   lane 1                                8879     1417     7462     1286.6
   lane 2                                8820     1417     7403     1285.8
   lane 3                                9013     1417     7596     1290.1
   lane 4                                8632     1417     7215     1264.2
   lane 5                                8612     1417     7195     1263.3
   header                                9738     1973     7765     1485.8
   ingress                              15420     3415    12005     2255.0
   packer, slice header, nal writer      8152     1741     6411     1253.3
   control, cdc, reset sync              3696      856     2840      573.2
   clock tree                             922      922        0      150.7
   hold buffers                          4232     4232        0      353.2
   other                                  917        0        0       55.4

Speed grade
-----------

``babbler_vlc_fast_routed.png`` is the speed grade's final layout, drawn the same way by ``make
fast-picture`` at ab7a689 on the ``final.def`` of ``make fast-gds`` (SHA-256 ``4134d178...``, the
layout of the grade's passing whole sign-off), 18 s. It has 96,630 cells, 551 more than release
1.0.1. The macros, channels and lane places are release 1.0.1's. Lanes 0, 3 and 4 again have their
output stages in the middle band beside the packer's lane select, and lane 3 is the largest lane
(1,352 um2) for the same reason. The script's split:

.. code-block:: text

   unit                                 cells  by name   by net   area um2
   lane 0                                8896     1417     7479     1282.3
   lane 1                                8950     1417     7533     1301.4
   lane 2                                8834     1417     7417     1291.9
   lane 3                                9465     1417     8048     1352.4
   lane 4                                8210     1417     6793     1232.9
   lane 5                                8828     1417     7411     1285.6
   header                                9929     1973     7956     1495.3
   ingress                              14723     3415    11308     2306.7
   packer, slice header, nal writer      8040     1742     6298     1251.4
   control, cdc, reset sync              3616      856     2760      562.6
   clock tree                             938      938        0      153.9
   hold buffers                          5494     5494        0      454.0
   other                                  707        0        0       40.7

Power derivative
----------------

``babbler_vlc_lp_routed.png`` is the power derivative's final layout, drawn the same way by ``make
lp-picture`` at efac3f6 on the ``final.def`` of ``make lp-gds`` (SHA-256 ``0c599eda...``, the layout of
release 1.3, which ``make signoff`` at 885d455 built again), 14 s. The picture has SHA-256
``0f422b86168e78ef2453c2ac676fee31b2f8731d6ff305d0cdffce6d85f2e76a``. It has 98,509 cells. The 900
spare cells and 180 tie cells have no unit in the script's split and count as other, and the SRAM
gates count with the clock tree. The macros, channels and lane places are release 1.0.1's. The
script's split:

.. code-block:: text

   unit                                 cells  by name   by net   area um2
   lane 0                                9075     1419     7656     1311.1
   lane 1                                8609     1419     7190     1260.8
   lane 2                                8673     1419     7254     1276.0
   lane 3                                8740     1419     7321     1277.5
   lane 4                                8801     1419     7382     1286.1
   lane 5                                8689     1419     7270     1272.6
   header                               10145     1973     8172     1528.1
   ingress                              14974     3415    11559     2234.8
   packer, slice header, nal writer      8329     1742     6587     1279.3
   control, cdc, reset sync              3733      856     2877      577.5
   clock tree                             871      871        0      141.7
   hold buffers                          6902     6902        0      568.2
   other                                  968        0        0       61.4

Small copy
----------

``babbler_vlc_small.png`` is the release 1.0.1 picture scaled to 600 x 416 pixels (Lanczos) by ``make
picture-small``, which runs ffmpeg on ``babbler_vlc_routed.png``. The copy was made with ffmpeg 7.1.6
and has the SHA-256 ``88d590a5cdf537d4844dab1a36af8ec3ea6425e874c42b6ddb1940a62890090e``. The same
command gave the same file twice.

Release 1.4
-----------

The routed layout of release 1.4 differs from release 1.3's only in its wires, so its picture is the
change itself. ``babbler_vlc_lp_mtu_eco.png`` is drawn by ``make mtu-picture`` (``eco/lp_mtu/picture.py``)
from the GDS files of releases 1.3 and 1.4, the ECO's ``final.def`` and its plan, at 24 pixels per um:
one panel around the register copy's four flip-flops and its seven spares, one around the shadow copy's
four and its six. M2 to M4 of release 1.4 are drawn in grey, shapes that release 1.4 adds in the layer's
colour and shapes it removes in blue, the flip-flops in green and the spares in black. The empty areas
are SRAMs, which are abstracts in both GDS files, and the die's edge. The ECO adds 0.75 um2 of metal on
M2 to M4 in the first panel and 2.91 um2 in the second. It was drawn from the layout that ``make
mtu-layout`` and ``make mtu-gds`` built at afe3477 (``final.def`` SHA-256 ``847f1d65...``), and has
SHA-256 ``de20bfb6fe7346797408d52c11c63059b41183b1a84fc9b1fbc7134c93f2dc89``.

.. image:: babbler_vlc_lp_mtu_eco.png
   :width: 600
