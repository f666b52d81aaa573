BABBLER-VLC design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification, and the testbench run or
layout run that covers it. Runs named ``test=...`` are testbench runs;
the others are flow runs recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Intra macroblocks at 3,200 bits with an MTU of 1,400 bytes give
       three macroblocks a slice and a re-request at every close. At
       ``LANES`` = 4 (T = 156) a 128-macroblock window takes 37,426
       cycles against 32,000.
     - high
     - The throughput budget is derived at that design point and needs
       T <= 124, so ``LANES`` = 6 (T = 116, 30,586 cycles).
     - ``test=workload`` (``FIGURE mb_window_cycles``); trial synthesis
       at 4 and 6 lanes in the run records
   * - R2
     - A slice at exactly the MTU after a committed macroblock grows by
       its trailing byte; a run of 200 skipped macroblocks after 1,399
       bytes adds ue(200) and the stop bit at the close.
     - high
     - Every macroblock, skipped ones too, is decided against the
       projected size with the tail that a close after it adds.
     - ``test=mtu_edges``; the MTU assertion in every run
   * - R3
     - A notice at inter macroblock 500 followed by a stale intra
       macroblock 503 cannot be expressed by one resend address.
     - high
     - A re-request carries the slice start and the resend point; ingress
       drops beats until the matching record.
     - ``test=stale``; the protocol models
   * - R4
     - A macroblock larger than the MTU is closed before, starts a new
       slice, is too large again, and so on without end.
     - high
     - The first macroblock of a slice always commits; oversize
       macroblocks are counted; the MTU is clamped to 512 to 3,500 bytes.
     - ``test=mtu_edges`` (MTU 512 with the largest and an oversize
       macroblock); ``test=regs`` (clamps)
   * - R5
     - Nine macros 16.72 um wide do not fit the 78 um that two bank rows
       of 197 um leave at the east end.
     - high
     - Context macros in one row in the middle band; see R13 for the
       slice buffers at ``LANES`` = 6.
     - the placed floorplan, its picture and the floorplan check
   * - R6
     - A P slice whose last macroblock is coded gets ue(0) at its close,
       and the decoder reads the stop bit as another macroblock.
     - medium
     - mb_skip_run is written at a close only in a P slice with a nonzero
       pending run.
     - ``test=mtu_edges``; ``make conformance``
   * - R7
     - At the last column of a row the above-right is outside the
       picture, so prediction uses the above-left, whose word was
       overwritten when the macroblock before it committed.
     - medium
     - The above word of each macroblock is kept in a register as the
       above-left of the next and survives a re-code.
     - ``test=syntax``, ``test=narrow``; ``make conformance``
   * - R8
     - Releasing a bank on the first decision of a re-coded inter
       macroblock lets ingress overwrite it; a stale macroblock dropped by
       a re-request never gets a decision and keeps its bank.
     - medium
     - A bank is released on commit or when a re-request drops its
       macroblock, never on a close.
     - the protocol models' ownership invariant; ``test=mtu_edges``
       (back-to-back closes under full input)
   * - R9
     - A 16-bit level beyond 2,063 has no legal Baseline code, and the
       decoder used for conformance would accept a longer prefix.
     - medium
     - Levels are bounded at +-2,063; a lane saturates beyond and sets a
       sticky error bit.
     - ``test=levels`` (2,063, 2,064, -2,063, -32,768 at each
       suffixLength)
   * - R10
     - A core reset at beat 60 of a 175-beat NAL unit leaves the DMA
       without tlast; behind a synchronizer the handshake outputs stay
       active for a few cycles after the pin.
     - medium
     - The DMA's stream port takes ``rst_n`` as its reset. The handshake
       outputs fall on the edge at which the logic behind them enters
       reset (see S3), so no transfer is taken by logic in reset.
     - ``test=core_reset``, ``test=sys_reset``
   * - R11
     - With SDFH setup and clock-to-output, derate and skew, 720 to 820 ps
       remain for logic, not 850; the fakeram's typical view counts 240 ps
       after the 10% derate.
     - medium
     - 18 gate levels a stage; loop registers within 30 ps of skew; bank
       read budgeted at 240 ps.
     - placed timing at SS in the run records
   * - R12
     - Each block ends in a partial chunk, and nothing bounded the
       packer's chunks per macroblock.
     - medium
     - The budget counts chunks (77 at most within Annex A); oversize
       macroblocks are counted.
     - ``test=workload``
   * - R13
     - At ``LANES`` = 6 the bank rows are 302.5 um long in a core about
       325 um wide, so the slice buffers cannot stand in two columns of
       two at the east end, and stacked two high in the middle band they
       need a core of 46% utilization.
     - high
     - The slice buffers stand in one row of four in the middle band, east
       of the context row.
     - the placed floorplan and the floorplan check
   * - S1
     - The loop filter is on; macroblock n inherits QP 30 but rate control
       chose 34. A close before n makes n the first of a slice. If the
       record carries 34, the decoder filters n with 34 and the encoder
       with 30.
     - medium
     - The record's QP is the QP_Y of the encoder's loop filter, which is
       the inherited value when no mb_qp_delta is sent.
     - ``test=mtu_edges``; ``make conformance``
   * - S2
     - After a core reset in mid-picture the first beats accepted are
       blocks and records without picture fields; nothing says how the
       stream resumes.
     - medium
     - After ``rst_n`` the ingress drops beats until a record with
       ``pic_start``; the quantizer forgets unanswered re-requests.
     - ``test=core_reset``
   * - S3
     - A handshake output gated by the raw reset pin changes inside a
       running neighbour's setup window, and the path is untimed.
     - medium
     - The handshake outputs are driven from the synchronized reset, on
       the edge at which the logic behind them enters reset.
     - ``test=core_reset``, ``test=sys_reset``; the four-state reset
       simulation
   * - S4
     - A register reset in mid-picture, or a picture start between two
       related writes, loads reset values or a mix of old and new
       settings.
     - medium
     - An ``APPLY`` write copies the registers into a snapshot that is
       held stable during the crossing; without a new apply the core keeps
       its shadow copy.
     - ``test=sys_reset``, ``test=regs``

Hand-off
--------

After release 1.0 the hand-off was read as chip integration and the test
team will read it, and three gaps were found. Each row gives the case that
failed, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - In a capture cycle one tester edge clocks both trees. The
       ``sys_clk`` tree is 140 to 200 ps shorter than the ``clk`` tree,
       so the 34 crossing registers on ``clk`` in ``vlc_cdc`` missed hold
       by up to 92 ps at FF and would capture an unknown value. Capture
       had no constraints, so no run saw it.
     - high
     - Mode ``capture`` (``constraints/capture.sdc``) times the
       crossings as one clock, with the reset pins as inputs of their
       domains. The ECO stage's capture pass repairs the crossings with
       207 buffers against a 20 ps hold uncertainty.
     - sign-off ``slack`` in ``capture`` at SS, TT and FF; ``make
       check-scan`` (capture cycle)
   * - H2
     - The models give ``rst_n`` and ``sys_rst_n`` ordinary setup arcs
       and drop the block's bound of one core period to the
       synchronizers, so the ``rst_n`` setup arc was 204 ps less strict
       than the block at SS. The comparison that found it did not fail
       ``make views``, and it read the output tables at 4 fF without the
       pin's own 3.7 fF, which made ``q_redo_valid`` look 7 ps short.
     - medium
     - ``flow/views/liberty.py`` lifts the reset setup arcs to the
       block's bound, and the comparison reads each arc at the timer's
       load and fails ``make views`` on an arc optimistic by more than
       0.5 ps at any corner.
     - ``make views`` (comparison at SS, TT and FF); ``make
       views-compare-bad``
   * - H3
     - An event and a write-one-to-clear of the same ``STATUS`` bit in
       one cycle must leave the bit set. No run produced the case, so a
       register block in which the clear wins passed the bench.
     - low
     - Run ``regs`` ends with a sweep of the write across the edge of a
       format error, and a monitor bound into the register block counts
       the coincidences.
     - ``test=regs``; ``make bench-monitor``, ``make
       bench-monitor-bad``

ECO nonref
----------

Before the patch for non-reference P pictures (release 1.1, ``eco/nonref/``)
was built further, its one-page description was worked through ten cases
against the requirements, the specification and the Recommendation,
without the patches (``eco/nonref/REVIEW.rst``). Six cases
hold: the close and re-code, the macroblock at the ``MTU`` with the shorter
header, the picture start against the previous picture, the reserved bits,
the header byte chosen by slice_type, and the other readers of the IDR tag.
The faults:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - ``non_ref`` 1 in an I picture that is not IDR is ignored, so the
       block writes a reference picture (0x61) while the core numbered it
       as a non-reference one. The next P picture then repeats
       PrevRefFrameNum, which clause 7.4.3 forbids, and nothing in
       ``STATUS`` shows it.
     - medium
     - The interface states that ``non_ref`` must be 0 outside non-IDR P
       pictures, is ignored there, and that the core numbers
       ``frame_num`` by the header byte the block writes.
     - patched bench: ``non_ref`` 1 in an IDR and in an I picture, coded
       as with 0 (``+test=nonref``, and ``mtu_edges`` with the ``nonref``
       pictures)
   * - N2
     - The description gave the core's ``frame_num`` duty only. At a POC
       step of 2 the 65th non-reference picture after a reference picture
       decodes with POC -126, and successive non-reference pictures with
       equal ``poc_lsb`` cannot be told apart.
     - low
     - The ``frame_num`` and ``poc_lsb`` rows of the interface give the
       core's rules for non-reference pictures.
     - none in the block, which writes the fields as given; the patched
       model's ``nonref`` case keeps the rules and decodes in the
       conformance check
   * - N3
     - The interface gives 0x61 and adaptive_ref_pic_marking_mode_flag in
       every non-IDR unit and bits 79:75 as reserved, so a bench written
       from it fails a correct block.
     - low
     - NAL unit, Slice header and Header record are edited with the
       change, for release 1.1.
     - patched bench: every unit's header byte and slice header parsed
       by clause 7.3.3 for its own nal_ref_idc
   * - N4
     - The interface does not say what ``mb_kind`` 7 does to ``STATUS``
       (older than the change).
     - low
     - The interface states the released behaviour.
     - patched bench from eb4753e: ``regs`` sends a record with
       ``mb_kind`` 7 before a picture start and after a picture's first
       record, and reads ``STATUS`` and ``MB_COUNT``
   * - N5
     - The parameter set table does not fix
       bottom_field_pic_order_in_frame_present_flag, which the Baseline
       profile allows to be 1 (older than the change).
     - low
     - A table row with the flag at 0.
     - none in the block; the conformance check's parameter sets

Power derivative
----------------

Before the RTL of the power derivative (release 1.3, ``babbler_vlc_lp``) was written, its plan (each
SRAM's clock gated by its own ``ce`` in the memory wrappers, the gate beside its SRAM) was worked
through eight cases from the specification, the plan and the SRAM and gate models alone. Two cases
failed outright and one broke a rule of the specification. Case D3 was then seen
in the first trial layout, before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The enable now sets up at the gate's latch, whose clock pin sees the edge one buffer before the
       SRAM pin did, with 34 to 66 ps of setup at SS. A late ``ce`` loses the edge while ``ce_in`` is
       high, so a write is dropped and a read returns stale data, which no zero-delay simulation
       shows.
     - high
     - The gate's clock pin takes the place of the last buffer's input, so the check moves by one
       buffer delay only, and the gating check is timed like any setup check.
     - sign-off ``slack`` of ``babbler_vlc_lp`` in every mode and corner (gating checks included)
   * - D2
     - A read in cycle n whose data is used in n+3 while the SRAM is idle in n+1 and n+2. In release
       1.0.1 edges arrive with ``ce_in`` low and ``rd_out`` holds; now no edge arrives.
     - holds
     - ``ce_in`` stays on ``ce``, so the SRAM still acts only on an enabled edge.
     - the locked testbench on the derivative's RTL and sign-off ``gatesim`` on its final netlist
   * - D3
     - The kit's ICGx2 of the clock-gate wrapper drives the SRAM clock pin (25 fF) in about 80 ps
       against about 20 ps for the BUFx12f it replaces. The SRAM pins lose their lead over the
       registers that the fakeram input hold needs: the first trial tree put them at 281 to 303 ps
       against a register median of 256 ps at SS, and hold repair at the tree stage took 6,631 cells
       against 2,891.
     - high
     - The flow sizes each SRAM's gate to ICGx8DC (about 30 ps into 27 fF) as it places it beside the
       pin, in place of the buffer.
     - the tree report of ``make lp-cts``, ``make lp-check-own`` (clock tree) and sign-off
       ``clocks``
   * - D4
     - Hold from SRAM outputs to their capture registers at FF with the SRAM clock later than before.
     - holds
     - none; ``rd_out`` moves at least about 196 ps after the SRAM's edge
     - sign-off ``slack`` at FF
   * - D5
     - With the gate's test enable tied low, the SRAM clocks in ``shift`` follow ``ce`` from the
       shifting registers. That works, but the specification has every clock gate take its test
       enable on ``scan_en``.
     - medium
     - The derivative's wrappers have a ``test_en`` port, which its top level ties to ``scan_en``
       like the lane gates. In ``capture`` the gates follow ``ce``.
     - ``make lp-check-own`` (scan shift and capture), sign-off ``slack`` in ``shift`` and
       ``capture``
   * - D6
     - From an unknown state the gate's latch holds X, and the SRAM sees X edges until ``ce`` is
       known.
     - low
     - none; the SRAM acts on no edge with ``ce_in`` unknown, and the latch loads a known ``ce`` in
       the first low phase after reset drives it
     - ``make lp-check-own`` (reset from X on the RTL and the final netlist)
   * - D7
     - The whole saving is SRAM clock-pin energy, which a power check sees only if each SRAM clock
       pin carries its simulated activity and not a default clock activity.
     - medium
     - none in the design; the power check annotates every pin from its gate-level run of the
       workload.
     - sign-off ``power``, with its list of unannotated pins read for the 21 SRAM clock pins
   * - D8
     - The derivative's wrappers have the block's module names, so a flow that takes the block's file
       list builds ungated SRAMs without an error.
     - medium
     - The derivative's tree stage stops when any SRAM clock pin has no gate of its own.
     - the tree stage of ``make lp-gds``
   * - D9
     - The gate narrows the SRAM's high clock phase by its uneven rise and fall.
     - low
     - none
     - sign-off ``slack`` (pulse width)
   * - D10
     - Banks that wake together draw bursts of current that a static drop analysis does not see.
     - low
     - none; a dynamic drop analysis is not run
     - not covered; listed as open

MTU reset value
---------------

Before the layout run of release 1.4 (``babbler_vlc_lp_mtu``, the ``MTU`` reset value of 1,200 bytes
made in metal only on release 1.3), the change record and the plan in the run record *Release 1.4
babbler_vlc_lp_mtu* were worked through 21 cases from the requirements, the architecture,
*BABBLER-VLC interface*, *BABBLER-VLC specification*, the integration notes and the change, without
the RTL, the testbench or the scripts. Eight cases failed on paper, one at high severity and one at
medium. The high one (M1) was then measured and holds for the bench's content. The fix and the
covering run of each row are those taken after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Throughput at the new reset value. With intra macroblocks at the 3,200-bit limit (400 bytes),
       a slice of 1,200 bytes holds two, so every second macroblock could close the slice. With every
       attempt at T = 116 cycles, a window of 128 macroblocks would then need 128 x 116 + 64 x 366 =
       38,272 cycles against 32,000, and the change aims exactly at coding before software writes
       ``MTU``.
     - high on paper, holds as measured
     - The sustained run was made at the reset value. The workload's content at an ``MTU`` of 1,200
       closes 199 slices in 640 macroblocks and takes 29,970 cycles for the worst window, against
       29,989 at 1,400, since its attempts stay well under the bound T. The integration notes state
       that the budget is shown for the workload's content, and that content which closes every
       second macroblock needs a larger ``MTU``.
     - ``make mtu-bench-window`` (patched RTL, no ``MTU`` written)
   * - M2
     - The register map of *BABBLER-VLC interface* and the integration notes still gave 1,400 as the
       reset value, so a register test written from the map fails on release 1.4.
     - medium
     - Both give 1,200 for release 1.4, and the interface states each release's function and reset
       value in one table.
     - the patched bench's ``mtu_reset_value`` run on RTL and on the ECO netlist
   * - M3
     - ``rst_n`` alone in mid-traffic with a snapshot since ``sys_rst_n``. The shadow copy takes 1,200
       while the reset is asserted, and the next picture start loads the snapshot before any
       macroblock is coded.
     - holds
     - none needed
     - ``mtu_core_reset_apply`` (``make mtu-bench``, ``make mtu-bench-netlist``)
   * - M4
     - ``rst_n`` alone with no snapshot since ``sys_rst_n``. The core codes at 1,200 until a load,
       while the register reads what software wrote.
     - holds
     - none needed
     - ``mtu_core_reset``
   * - M5
     - ``sys_rst_n`` alone in mid-traffic. The register returns to 1,200 and ``APPLY`` reads 0, and the
       core codes on with its shadow copy.
     - holds
     - none needed
     - ``mtu_sys_reset``
   * - M6
     - A load at a picture start that meets ``rst_n`` before, on or after the synchronizer's edge. The
       reset wins in each order, because the old gates give the reset value and the new gates force
       bits 3, 6, 7 and 8 while it is asserted.
     - holds
     - none needed
     - sign-off ``equiv`` and ``rtl`` of the ECO netlist against the patched RTL, and the released
       ``core_reset`` run with the patched bench
   * - M7
     - ``APPLY`` or a load that meets ``sys_rst_n``. The interface said that the snapshot returns to
       its reset value, which, if built so, could mix bits of an old snapshot with 1,200 in a load.
     - low
     - The interface now says that ``sys_rst_n`` drops the snapshot (``APPLY`` bit 0 reads 0). The
       snapshot has no reset, as before.
     - the released ``sys_reset`` run with the patched bench, sign-off ``crossings``
   * - M8
     - A read of ``MTU`` in the first cycle after ``sys_rst_n`` ends returns 0x4B0, since the new gates
       take nets equal to ``sys_rst`` and leave reset on the same edge as the old logic.
     - holds
     - none needed
     - ``mtu_reset_value``, on RTL and on the ECO netlist
   * - M9
     - Scan shift. The SDFH flop selects ``SI`` inside the cell, so the new gates are off the shift
       path, and the eight flops keep their chain connections.
     - holds
     - none needed
     - ``make mtu-check-own`` (scan shift and capture on the final netlist)
   * - M10
     - The plan stated its rule for reset nets two ways, and one reading accepts a net that carries
       the synchronizer's state alone, which differs from the reset in test mode. Capture patterns
       made on release 1.3 expect the old reset bits.
     - low
     - The plan now states the reference as the reset after the test-mode selection. Trials 1 to 8
       used the wrong rule and none was kept. Capture patterns of release 1.3 must be made again for
       release 1.4 (integration notes).
     - sign-off ``equiv`` and ``rtl`` with ``test_mode`` free, and ``make mtu-check-own``
   * - M11
     - A flop that stores its bit inverted would be set by an AND in front of it. The plan checks that
       each D input gives the old reset value while the reset is asserted before it changes anything.
     - holds
     - none needed
     - ``make mtu-plan-bad``, and sign-off ``equiv``
   * - M12
     - Timing of the new gates and of the crossing from the snapshot into the shadow copy. The gates
       add delay on the data side only, and the snapshot is held until the load ends.
     - holds
     - none needed
     - sign-off ``slack`` at SS and FF in every mode, sign-off ``crossings``
   * - M13
     - Six reset nets gain branches, and ``_045214_`` three of them, so every sink of those nets sees
       a slower reset, and in shift and capture each branch is a new path from a reset pin.
     - low
     - The ECO's timing step reports every mode, and the models' changes are listed in the
       integration notes (the ``cfg_`` arcs move by up to 35 ps at SS).
     - sign-off ``slack`` in every mode and corner, ``make mtu-views``
   * - M14
     - Thirteen spares are taken from three groups, and ``spare_u_regs_g0`` keeps only its buffer and
       flops, with its tie-high net driving no pin.
     - low
     - The floorplan record lists the spares used and left by unit and kind. The spare check holds
       every spare that the ECO did not take to its tie nets.
     - ``make mtu-check-spares`` and its failing run, sign-off ``routing`` and ``lvs``
   * - M15
     - The goal on rerouted nets equals the plan's count of 32, so one neighbouring net moved by the
       router fails it.
     - low
     - The ECO's route holds every net that the plan does not name as special wiring, which the router
       never moves, and gives each its own wire back unchanged after the route; the goal still fails
       if any other net changes.
     - sign-off ``goals`` (``nets_rerouted``)
   * - M16
     - The integration notes said that without an ``APPLY`` since ``sys_rst_n`` the core keeps its reset
       values, which is wrong after ``sys_rst_n`` alone.
     - low
     - The notes now say that the core keeps the copy it holds, which is the reset values only after
       ``rst_n``.
     - ``mtu_sys_reset``
   * - M17
     - A picture started before the first load codes at 1,200 with ``PIC_SIZE`` 120 x 68.
     - holds
     - none needed
     - ``mtu_core_reset``, ``mtu_both_resets``, reset from X in ``make mtu-check-own``
   * - M18
     - A reset while the load handshake is mid-transfer keeps release 1.3's behaviour, since the
       handshake logic is untouched.
     - holds
     - none needed
     - the released ``core_reset`` and ``sys_reset`` runs with the patched bench, sign-off ``equiv``
   * - M19
     - The clamps at 512 and 3,500 and ``PIC_SIZE`` are untouched.
     - holds
     - none needed
     - the released ``regs`` and ``mtu_edges`` runs with the patched bench
   * - M20
     - A value derived from ``MTU`` with its own reset elsewhere in the core would keep a figure from
       1,400.
     - holds
     - none needed; the RTL has no such register
     - ``mtu_core_reset`` (slices cut at 1,200 after ``rst_n``), sign-off ``rtl``
   * - M21
     - The trial routes that chose the layer range and the rule on large reset nets had no record.
     - low
     - The run record gives the fourteen trials and what each showed.
     - run record *Release 1.4 babbler_vlc_lp_mtu*, section Trial routes

After release 1.4
-----------------

After release 1.4 three faults were found at the ports and in the hand-off of every release, and a
fourth in the flow when the five layouts were made again with their fixes. Each row gives the case
that failed, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - ``sys_rst_n`` held low from before a picture start: the core side of the snapshot handshake
       is held in reset, so the load never ends and macroblock control waits in ``LOAD``. Nothing
       of the picture is coded until the reset ends, and the quantizer's stream backs up. The
       bench's register-port reset ended before the stall could show.
     - high
     - While ``cross_rst`` is 1, a load that is asked for or under way ends at once with
       ``load_done`` and no copy.
     - ``test=sys_reset``, which holds the reset until that picture has been coded and sent
   * - A2
     - The hand-off constraints had no mode ``capture``, the only one that times the crossings for
       hold, and the copies sourced files of this checkout and of the sign-off installation, so
       they could not be read elsewhere.
     - high
     - ``make views`` writes ``func``, ``shift`` and ``capture`` flat at each corner and reads each
       file back alone.
     - ``make views`` (``views-sdc-check``, ``views-sdc-check-bad``) for every release
   * - A3
     - The clock check passed ``CLOCKS NOT JUDGED`` on any layout, so a final layout whose clock
       reaches its sinks from the port net would pass ``make signoff``.
     - medium
     - After the tree only ``CLOCKS PASS`` passes.
     - ``check-clocks`` and ``check-clocks-bad`` in each release's own checks
   * - A4
     - A new layout of release 1.0.1 placed 377 of its pins elsewhere along their edges, since the pin
       placer follows the netlist.
     - high
     - Every layout places the pins from the views' pin table.
     - the views' comparison of LEF and pin table with release 1.0.1's, sign-off ``rebuilt``
