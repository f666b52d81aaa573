Release 1.4 babbler_vlc_lp_mtu
==============================

Release 1.4 is release 1.3 with ``MTU`` resetting to 1,200 bytes in both copies, made in metal only on
release 1.3's routed layout with its spare cells (*MTU reset value of 1,200 bytes*, in
``eco/lp_mtu/CHANGE.rst``). ``make mtu-layout`` runs the plan and the ECO into
``build/babbler_vlc_lp_mtu`` from release 1.3's ``build/babbler_vlc_lp/final`` as make rebuilds it
(final.def 0c599eda…), with four threads.

Plan
----

The plan was written from release 1.3's final netlist and DEF by ``eco/lp_mtu/plan.py``, which
``make mtu-layout`` runs again before the layout step. It finds the flip-flops by their register names,
reads the input of each D pin, and takes the reset nets and the spares by query. Trial routes of the
script were made before this section was written, in a scratch folder, to choose the layer range and
the rule on reset nets below (section Trial routes). The make run follows this plan.

Registers and their D logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 3, 6 and 8 of each copy change from 1 to 0 and bit 7 from 0 to 1. Synthesis folded each reset into
the register's input gate, so the D pin's driver is a complex gate whose output is the reset value while
the reset is asserted. The plan confirms that value on 8,192 random patterns of the netlist for each
register before it changes anything.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - D net and driver
     - new D
   * - ``u_cdc.mtu[3]``
     - ``rst``, 1 to 0
     - ``_068130_``, AO221x1 ``_134513_``
     - ``_068130_ & rst_n``
   * - ``u_cdc.mtu[6]``
     - ``rst``, 1 to 0
     - ``net17263``, hold buffer ``hold17743`` behind the input gate
     - ``net17263 & rst_n``
   * - ``u_cdc.mtu[7]``
     - ``rst``, 0 to 1
     - ``_068134_``, AO32x1 ``_134517_``
     - ``_068134_ | rst``
   * - ``u_cdc.mtu[8]``
     - ``rst``, 1 to 0
     - ``net17148``, hold buffer ``hold17628``
     - ``net17148 & rst_n``
   * - ``u_regs.mtu[3]``
     - ``sys_rst``, 1 to 0
     - ``_045237_``, AO32x1 ``_111710_``
     - ``_045237_ & sys_rst_n``
   * - ``u_regs.mtu[6]``
     - ``sys_rst``, 1 to 0
     - ``_045241_``, AO332x1 ``_111714_``
     - ``_045241_ & sys_rst_n``
   * - ``u_regs.mtu[7]``
     - ``sys_rst``, 0 to 1
     - ``_045243_``, AO32x1 ``_111716_``
     - ``_045243_ | sys_rst``
   * - ``u_regs.mtu[8]``
     - ``sys_rst``, 1 to 0
     - ``_045245_``, AO32x1 ``_111718_``
     - ``_045245_ & sys_rst_n``

The flip-flops keep their names, places and scan connections, so they stay on their chains.

Reset nets
~~~~~~~~~~

A net can stand for ``rst`` only if it equals the reset in every mode: the synchronizer's state while
test_mode is low and the inverted reset pin while it is high. The plan computes that reference value
on every pattern, with test_mode random, and takes a net whose value equals it (or its complement) and
whose logic reads nothing but the synchronizer, test_mode and the reset pin. Those three inputs take all eight of their
values in the patterns, so the match is exact. A net that matched by chance was found this way and left
out (``_045219_``, which also reads the ``MTU`` write decode). Nets with 40 pins or more are left out
too, because the router routed ``net6888`` and ``net6889`` (48 and 47 pins) again in whole when either
gained a branch in the trials, across M2 to M7. That leaves 16 high-active and 17 low-active nets of
``rst``, and 6 and 1 of ``sys_rst``.

Spares
~~~~~~

For each register the plan prices every spare group within 60 um by the wire from the D net's driver to
the spare, from the spare to the register and from the nearest pin of a reset net to the spare, with
8 um more for a second cell and 20 um more for each branch that a reset net already takes. A clear is
an AO22 with ``A1`` on the D net, ``A2`` on the low-active reset and ``B1``, ``B2`` left on the low tie,
or a NAND2 followed by an inverting cell. A set is a NOR2 with the high-active reset followed by an
inverting cell; an inverting cell is an INVx2, a NOR2 with one input left low or a NAND2 with one input
left high.

.. list-table::
   :header-rows: 1

   * - register
     - spares
     - reset net, its nearest pin
     - furthest spare from the register
   * - ``u_cdc.mtu[3]``
     - ``spare_g_lane_5_g4_ao22x1_0``
     - ``net8517``, 18.3 um
     - 11.3 um
   * - ``u_cdc.mtu[6]``
     - ``spare_u_packer_g0_ao22x1_0``
     - ``net10224``, 3.6 um
     - 10.6 um
   * - ``u_cdc.mtu[7]``
     - ``spare_u_packer_g0_nor2x1_0``, ``spare_u_packer_g0_invx2_0``
     - ``net3284``, 8.5 um
     - 19.3 um
   * - ``u_cdc.mtu[8]``
     - ``spare_u_packer_g0_nand2x1_0``, ``spare_u_packer_g0_invx2_1``
     - ``net9685``, 5.3 um
     - 14.0 um
   * - ``u_regs.mtu[3]``
     - ``spare_u_regs_g0_ao22x1_0``
     - ``_045214_``, 18.9 um
     - 4.3 um
   * - ``u_regs.mtu[6]``
     - ``spare_u_regs_g0_nand2x1_0``, ``spare_u_regs_g0_invx2_0``
     - ``_045214_``, 17.7 um
     - 1.8 um
   * - ``u_regs.mtu[7]``
     - ``spare_u_regs_g0_nor2x1_0``, ``spare_u_regs_g0_invx2_1``
     - ``_045216_``, 0.5 um
     - 2.8 um
   * - ``u_regs.mtu[8]``
     - ``spare_u_regs_g0_nand2x1_1``, ``spare_u_regs_g0_nor2x1_1``
     - ``_045214_``, 18.0 um
     - 5.4 um

Thirteen spares are taken from three groups. The shadow copy's four flip-flops lie among the packer's
registers, 73 to 103 um from ``vlc_cdc``'s own group (``spare_u_cdc_g0``), so the packer's group and a
lane group serve them. That tells the spare plan that a
unit's group sits at the centre of its registers, not beside each register, and that a unit whose
registers are spread needs groups in proportion to its spread rather than its register count. The
register copy has its four flip-flops within 6 um of ``spare_u_regs_g0`` and uses all of that group's
logic but its buffer, so its tie-high net is left driving no pin.

Expected timing
~~~~~~~~~~~~~~~

With placement estimates on the changed nets and the released wires elsewhere, in functional mode:

.. list-table::
   :header-rows: 1

   * - registers
     - setup at SS
     - hold at FF
   * - ``u_cdc.mtu`` bits 3, 6, 7, 8
     - +442.7 to +479.9 ps
     - +91.2 to +151.4 ps
   * - ``u_regs.mtu`` bits 3, 6, 7, 8
     - +2,037.0 to +2,058.3 ps
     - +35.9 to +60.8 ps

An AO22x1 adds 64.8 ps at SS on ``u_cdc.mtu[3]``, whose worst path comes from the snapshot through four
hold buffers. No changed path is near release 1.3's worst setup path (+62.3 ps at SS in sign-off), so
the ECO's setup goal allows 2 ps for extraction near the new wires, and its hold goal 1 ps below
release 1.3's +4.6 ps at FF.

Masks and goals
~~~~~~~~~~~~~~~

The changed nets are routed on M2 to M4 (``MTU_LAYERS``); wire to reach a pin may use M1, and a branch
may join its net's wire on the layer above. Twenty-six nets lose their wires and are routed again: the
eight old D nets, the thirteen new nets and the five tie nets of the groups used. Six reset nets keep
their wires and gain a branch. The change uses the masks M1 to M5 and V1 to V4; M6 to M9, V5 to V8 and
every layer below M1 stay as release 1.3 drew them. The configuration ``signoff/babbler_vlc_lp_mtu.toml``
freezes ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers`` and
``clock_tree``, and the layers M6 to M9, V5 to V8 and Pad, with these goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - at most 0
   * - ``nets_rerouted``
     - at most 32
   * - ``setup_slack_ns``
     - at least 0.060 (release 1.3: 0.062288)
   * - ``hold_slack_ns``
     - at least 0.0036 (release 1.3: 0.004617)

Trial routes
------------

Each trial ran the plan and the route step of ``eco/lp_mtu/eco.tcl`` on release 1.3's database with
four threads, in about 15 s. Every one left no routing violation and no wiring fault, and moved no cell.
The last column lists the layers on which any wire or via differs from release 1.3's DEF.

.. list-table::
   :header-rows: 1

   * - trials
     - rule on reset nets
     - changed nets routed on
     - nets with new wires
     - masks changed
   * - 1
     - any net equal to the synchronizer's state with test_mode held low; every changed net loses
       its wires
     - M2 to M7
     - 31
     - M1 to M7, V1 to V6
   * - 2 to 5
     - as 1, but a net that only gains a pin keeps its wires
     - M2 to M3, M2 to M7, M2 to M4, M2 to M5
     - 39, 31, 33, 32
     - M1 to M7, V1 to V6
   * - 6 to 8
     - as 2, with 20 um more for each branch a net already takes
     - M2 to M4, M2 to M3, M2 to M7
     - 35, 42, 34
     - M1 to M7, V1 to V6
   * - 9 to 11
     - as 6, with test_mode free and the net reading only the synchronizer, test_mode and the pin
     - M2 to M4, M2 to M3, M2 to M7
     - 35, 41, 34
     - M1 to M7, V1 to V6
   * - 12 to 14
     - as 9, without nets of 40 pins or more
     - M2 to M4, M2 to M7, M2 to M3
     - 32, 32, 33
     - M1 to M5 and V1 to V4 at M2 to M4, M1 to M7 and V1 to V6 at the others

The first rule was wrong for test mode: a net that carries the synchronizer's state alone equals the
reset only while test_mode is low, so a gate on it would change the function in capture. Trials 1 to 8
used it, and none of their layouts was kept. In trials 2 to 11 the router routed ``net6888`` and
``net6889`` again in whole wherever they gained a branch, on M2 to M7, and at M2 to M3 it also moved up
to eight neighbouring nets to make room. In trial 14 it routed ``net8517`` again in whole. Trial 12 is
the plan.

Layout run
----------

The layout of record is the one that ``make signoff`` at 6cceb97 built in a clean clone (run record
*Releases*, section Release 1.4), from release 1.3's ``final.def`` 0c599eda…, which it built again with
that checksum. The plan step wrote the plan above unchanged. The ECO stage took about 40 s on four
threads: the plan 16 s, the route step 18 s (3.6 s of it detailed routing), and the three timing
sessions 17 s. Its figures from the router's timer on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets routed again, nets given a branch
     - 
     - 26, 6
   * - routing violations, wiring faults
     - 0, 0
     - 0, 0
   * - setup at SS in ``func``, ``shift``, ``capture``
     - +52.3, +250.6, +372.1 ps
     - +52.3, +222.2, +372.1 ps
   * - hold at FF, every mode
     - +5.4 ps
     - +5.4 ps
   * - worst setup through a spare, SS, ``func``
     - 
     - +120.4 ps

The plan allowed the masks M1 to M5 and V1 to V4. The layer-by-layer comparison of the two GDS files
(``make mtu-masks`` within ``make mtu-checks`` of the same run) found M2, M3, M4 and V1 to V4 changed
and M1 and M5 with no difference in their drawn shapes, so release 1.4 needs seven new masks; the
comparison of trial 12's DEF text, which also lists M1 and M5, was not looked into further.

The release 1.3 column is the same timing step run on release 1.3's final layout. Shift loses 28.4 ps
on its worst path, from ``sys_rst_n`` through the register port's reset net ``_045214_``, which took
three branches, to the synchronizer that resets the core side of the handshakes; that path has its own
bound of one core period and keeps 222.2 ps. The router moved no wire that the plan does not name: 32 nets have new wires, the 26 routed again and
the six given a branch, and every other net's routing in the DEF is the same text as release 1.3's.
``final.def`` has SHA-256 847f1d65…, ``final.v`` 22fa6526… and the GDS b1531c60…, a checksum that
changes with the dates in the cell headers; the same commands in the work tree at afe3477 gave the same
``final.def``.

Sign-off
--------

In the same ``make signoff`` at 6cceb97, sign-off on ``signoff/babbler_vlc_lp_mtu.toml`` gave SIGNOFF
PASS with 30 checks passed. ``frozen`` passed all 16 of its items against release 1.3's ``final.def``:
ports, pins, pin order, outline, placement, base layers, clock tree and the layers M6 to M9, V5 to V8
and Pad. Every goal set before the run was met: cells added, removed, resized and moved 0, nets rerouted
32 of at most 32, setup slack at SS +62.3 ps (at least +60.0) and hold slack at FF +5.2 ps (at least
+3.6). ``equiv`` and ``rtl`` passed against the patched RTL. ``make mtu-checks`` in the same run passed
its five checks: scan, clocks, cells and reset from X, the spares with the list of the 13 taken, the
masks, the patched bench's reset runs on the final netlist, and the proof of the final netlist against
the patched RTL. The release run of sign-off is in run record *Releases*, section Release 1.4.

On the new release 1.3
----------------------

When every release was laid out again with the register-port reset mend (run record *Releases*,
section Layouts with the register-port reset mend), the plan and the ECO ran unchanged on the new
release 1.3, whose netlist and placement differ. The plan found the same eight flip-flops and took 14
spares: bits 3, 6, 7 and 8 of ``u_regs.mtu`` from ``spare_u_regs_g0`` (at most 3.8 um from each
register) and those of ``u_cdc.mtu`` from ``spare_u_cdc_g0`` (at most 17.6 um), an AO22 for bit 3 of each
copy and a gate with an inverter for the others. It routes 26 nets again and gives 5 reset nets a branch,
so the goal became at most 31, and the slack goals were set from release 1.3's new sign-off figures
(+65.7 ps setup, +4.0 ps hold) less 2 ps and 1 ps, all before the sign-off run.

One of the tapped nets, ``net3184`` (the core reset of ``u_cdc.mtu[6]``), has wire up to M6, and the
router routed it again in whole, on M1 to M6. The mask comparison (``make mtu-masks``) then found M5,
V5 and M6 changed beside M2 to M4 and V1 to V4, by 0.0445, 0.0031 and 0.0736 um2, no base layer
changed. A trial plan that refused every reset net with wire on M6 or above had to reach reset nets 30.7
to 90.6 um from the shadow copy's spares, through groups of the NAL writer and lane 5, and the flow's
worst ``func`` setup at SS fell from +45.6 to +30.6 ps. That trial was not kept: the change costs two
masks more (M1 to M6 and V1 to V5 allowed, M7 to M9 and V6 to V8 frozen) and keeps release 1.3's timing.

.. list-table::
   :header-rows: 1

   * - figure
     - on the earlier release 1.3
     - on the new release 1.3
   * - spares taken
     - 13, from ``u_regs``, ``u_packer`` and ``g_lane_5``
     - 14, from ``u_regs`` and ``u_cdc``
   * - nets routed again, given a branch
     - 26, 6
     - 26, 5
   * - masks changed
     - M2 to M4, V1 to V4
     - M2 to M6, V1 to V5

On the release 1.3 of the shadow copy's own load enable
--------------------------------------------------------

When every release was laid out again with ``load_copy`` (run record *Releases*, section Layouts with
the shadow copy's own load enable), the plan and the ECO ran unchanged on the new release 1.3. The plan
found the same eight flip-flops and took 12 spares. The register copy's bits 3, 7 and 8 take five cells
of ``spare_u_regs_g0`` (at most 5.7 um from each register) and bit 6 the AO22 of
``spare_u_sys_rst_sync_g0`` (16.2 um). The shadow copy's flip-flops now lie about 34 um from
``u_cdc``'s own group and about 19 um from ``spare_u_nal_writer_g1``, so bits 3, 6 and 8 take five
cells of that group (at most 24.0 um) and bit 7 the AO22 of ``spare_g_lane_5_g3`` (25.5 um). An AO22
serves bits 3 and 6 of the register copy and bits 3 and 7 of the shadow copy, a gate with an inverter
the others. The ECO routes 26 nets again and gives 6 reset nets a branch, so the goal became at most
32, and the slack goals were set from release 1.3's new sign-off figures (+92.3 ps setup, +6.29 ps hold)
less 2 ps and 1 ps, all before the sign-off run.

The tapped net ``net3186`` (the core reset of ``u_cdc.mtu[3]`` and ``u_cdc.mtu[8]``) had wire on M1 to
M6 in release 1.3, and the router routed it again in whole on M1 to M4, so M5, V5 and M6 change once
more (by 0.7644, 0.0038 and 0.4699 um2 in ``make mtu-masks``), and no base layer changes. The frozen
layers stay M7 to M9 and V6 to V8. The flow's own timing of the ECO reads +80.3 ps of ``func`` setup at
SS, as on release 1.3, and sign-off's slack check on the ECO's layout read +92.3 ps, the same worst path
as release 1.3's (``g_lane[2].u_lane.pending_set`` to ``g_lane[2].u_lane.run_mask[11]``), before the
whole run. In ``make signoff`` at 3f8e040 sign-off counted 33 changed nets against the goal of at most
32: the router also gave new wires to ``_045707_``, which the plan does not name, so that layout was not
signed off; section The held route gives the layout that replaced it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 of ``make signoff`` at c3180f4
     - release 1.3 of the ``load_copy`` RTL
   * - spares taken
     - 14, from ``u_regs`` and ``u_cdc``
     - 12, from ``u_regs``, ``u_sys_rst_sync``, ``u_nal_writer`` and ``g_lane_5``
   * - nets routed again, given a branch
     - 26, 5
     - 26, 6
   * - masks changed
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5
   * - setup at SS, hold at FF in sign-off
     - +47.2 ps, +4.0 ps
     - +92.3 ps, +6.2 ps

The held route
--------------

**Cause.** The route step's first iteration left one violation, cut spacing on V3, between a new via of
``_057239_`` (a D net that the plan routes again) at (291.177, 60.444) um and a via of ``_045707_`` at
(291.141, 60.396) um. The router cleared it in the next iteration by moving ``_045707_``'s via to x =
291.285 um and its M2, M3 and M4 wire with it; the router loads the wires already in the design and may
move them to make way. A trial with ``dont_touch`` on every net outside the plan gave the same route,
33 changed nets.

**Mend (10fe39e).** For the route, each net that the plan does not name, 102,162 of them, has its wire
set aside and the same shapes, wires and vias, in special wiring, which the router keeps clear of and
never moves. After the route every wire goes back unchanged and the special wiring goes. The routing
rules are then checked on the whole layout (``detailed_route -check_only`` into ``final.drc.rpt``), and a
violation there stops the stage. A first trial kept the wires in place beside their special copies: it
changed the plan's 32 nets alone, but the router's check at the end counted every via of the held nets
as a cut short against its copy (1,070,420), so the wires are now set aside during the route.

**Layout run.** ``make mtu-layout`` in the work tree with the change of 10fe39e, just before its commit, four threads, from release 1.3's ``final.def``
255696bf… (the layout of ``make signoff`` at 3f8e040): the route step took 22 s, the router 10 s with
no violation in either iteration, the check on the whole layout 3 s with no violation, and no wiring
fault. The plan is unchanged: 12 spares, 26 nets routed again and 6 given a branch.

.. list-table::
   :header-rows: 1

   * - figure
     - layout of ``make signoff`` at 3f8e040
     - held route
   * - nets whose DEF routing differs from release 1.3's
     - 33, with ``_045707_``
     - 32, the plan's
   * - nets with new wire on M5 or M6
     - ``net3186``
     - ``net3186`` and ``net6702`` (both given a branch)
   * - masks changed (``make mtu-masks``)
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5
   * - flow's setup at SS in ``func``, ``shift``, ``capture``
     - +80.3, +197.2, +379.1 ps
     - +80.3, +197.8, +379.1 ps
   * - flow's hold at FF, every mode
     - +6.7 ps
     - +6.6 ps
   * - ``final.def``, ``final.v`` (SHA-256)
     - bb8421b4…, 794ec6bd…
     - 961e7e06…, 794ec6bd…

The netlist is the same, as it must be for a change of wires alone. ``make mtu-checks`` at 2efa549
passed its five checks on this layout: scan, clocks, cells and reset from X; spares, 12 used and 888
left; masks, ten layers changed (M5 by 0.9014 um2, V5 by 0.0054 and M6 by 0.4714), no base layer;
the patched bench's five reset runs on the final netlist; and the proof against the patched RTL
(``eqcheck exit 0``).

**Goals at their rules' figures (63b3322).** Release 1.3's setup +92.305 ps less 2 ps and hold +6.294
ps less 1 ps give at least +90.305 and +5.294 ps, which the configuration had rounded down to 0.0903 and
0.0052 ns. The nets goal stays at most 32.

**Sign-off.** ``signoff run --only frozen,slack,routing,goals --record`` at 2efa549 (15:43 to 16:06):
``frozen`` passed with 32 nets rerouted and no cell changed, ``slack`` +92.305 ps setup and +6.101 ps
hold, and every goal that it could judge passed (nets 32 of at most 32). In ``make signoff`` at 412a812 with
``--release`` (run record *Releases*, section Release 1.4 with the held route) sign-off gave ``SIGNOFF
PASS babbler_vlc_lp_mtu: 31 passed``, with every goal met, among them ``nets_rerouted`` 32 of at most 32,
and ``make mtu-checks`` in the same run passed its five checks.
