BABBLER-VLC verification
========================

The block is checked against a bit-exact reference model in Python
(``model/``), written from the interface and specification pages. The model
codes a test's pictures exactly as the block must, slice decisions
included, and writes the test's vector files under ``tests/cases/``. The
self-checking testbench (``tb/``) plays the quantizer, the packet DMA and
the register host, and compares what the block sends with those files.

Test data
---------

The quantizer in the testbench follows the interface rules. It keeps an
assumed first macroblock of the current slice: 0 at a picture start, and
``q_redo_slice_mb`` of every notice or re-request it takes. It writes that
value into bits 31:16 of each record that it sends.

An encoder core predicts an intra macroblock from the neighbours that the
slice leaves available, so the levels of an intra macroblock depend on the
availability of its neighbours A, B, C and D. The model therefore writes
one version of an intra macroblock for each availability pattern that it
can be sent with, and the testbench picks the version that matches the
slice start it assumes. An inter macroblock has one version.

Files of a test
---------------

Each test has a folder ``tests/cases/NAME/`` with three text files. Numbers
are hexadecimal unless stated.

``config.txt`` holds one ``key value`` pair a line, values in decimal:

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``width``, ``height``
     - picture size in macroblocks, written to ``PIC_SIZE``
   * - ``mtu``
     - written to ``MTU``
   * - ``pictures``, ``mbs``
     - pictures and macroblocks in the test
   * - ``redo_latency``
     - cycles from a re-request to the first resent beat (R)
   * - ``in_gap_pct``, ``out_stall_pct``
     - chance in percent of an idle quantizer cycle and of
       ``m_axis_tready`` = 0
   * - ``seed``
     - seed of the testbench's random choices
   * - ``slices``, ``closes``, ``rerequests``
     - NAL units, closes and close-induced re-requests that the model
       expects
   * - ``oversize``, ``level_err``
     - expected ``OVERSIZE_COUNT`` and ``STATUS.level_err``
   * - ``redo_stall_pct``
     - chance in percent of ``q_redo_ready`` = 0 (optional)
   * - ``barrier_waits``, ``late_rerequests``
     - least count of notices and re-requests taken while the next
       picture's first record is offered, and of re-requests after the last
       beat of their picture, that the run must reach (optional)
   * - ``width.P``, ``height.P``, ``mtu.P``
     - settings of picture P where they differ from ``width``, ``height``
       and ``mtu``
   * - ``apply.P``
     - 1: the settings of picture P are applied during the load of picture
       P - 1
   * - ``hold.P``
     - 1: in picture P, ``q_redo_ready`` is held at 0 until the next
       picture's first record has been offered; N above 1: each transfer
       waits N cycles

``mbs`` is the sum over the pictures. A stream keeps one picture size, since
the decoder of the conformance check takes one sequence parameter set a
stream.

``beats.hex`` holds every beat that the quantizer can send, one a line:
``PIC ADDR AVAIL H DATA``, with the picture index (4 digits), the
macroblock address (4 digits), the availability pattern of the version (2
digits: bit 3 A, bit 2 B, bit 1 C, bit 0 D; 10 for a version that serves
every pattern), ``q_header`` (1 digit) and ``q_data`` (64 digits). A version
is a header line and the block lines that follow it with the same
picture, address and pattern.

``nal.hex`` holds the expected AXI4-Stream beats, one a line:
``PIC DEST LAST KEEP DATA`` with the picture index (4 digits),
``m_axis_tdest`` (1 digit), ``m_axis_tlast`` (1 digit), ``m_axis_tkeep`` (2
digits) and ``m_axis_tdata`` (16 digits). Pictures are coded independently
of each other, so after a core reset the testbench can compare the
pictures that start after the reset with their lines here.

``redo.hex`` holds the expected notices and close-induced re-requests in
order, one a line: ``REPLAY STREAM SLICE_MB MB`` (1, 1, 4 and 4 digits).
A re-request of a stale intra macroblock depends on timing, so it is not
listed; the testbench accepts one when the macroblock's availability
pattern as sent differs from the one under the actual slice start.

Register checks
---------------

The register rules have no vector files. The testbench checks them from
the register port, in its ``regs`` run. One rule concerns a single cycle
of ``sys_clk``, in which an event and a write-one-to-clear of the same
``STATUS`` bit must leave the bit set. The testbench produces that cycle with
a format error and a write swept across the cycle in which the error
reaches the register block, and tells the coinciding write from the reads
alone. A monitor bound into the register block confirms the cycle outside
the sign-off, which accepts no bench that reaches inside the design. The
sweep, its figures and the failure it was seen to give are described in
the testbench manual (BABBLER-VLC testbench, Write-one-to-clear sweep).

Non-reference P pictures
------------------------

From release 1.1, the model codes a P picture that has ``non_ref`` set and
``idr`` clear as a non-reference picture: header byte 0x01, no
dec_ref_pic_marking, and slice decisions made on the shorter header. In an
IDR or an I picture, and in every record without ``pic_start``, it ignores
the bit. Its unit checks cover the non-reference slice header, the header
byte for four combinations of the picture fields, and bit 75 in a packed
record.

The case ``nonref`` has 8 x 6 macroblocks and fifteen pictures in two
streams, at an ``MTU`` of 512 except in pictures 11 to 14:

.. list-table::
   :header-rows: 1

   * - picture
     - stream
     - kind
     - ``non_ref``
     - ``frame_num``
     - ``poc_lsb``
     - header byte
   * - 0
     - 0
     - IDR
     - 0
     - 0
     - 0
     - 0x65
   * - 1
     - 0
     - P
     - 1
     - 1
     - 2
     - 0x01
   * - 2
     - 0
     - P
     - 0
     - 1
     - 4
     - 0x61
   * - 3
     - 0
     - P
     - 1
     - 2
     - 6
     - 0x01
   * - 4
     - 0
     - P
     - 1
     - 2
     - 8
     - 0x01
   * - 5
     - 0
     - I
     - 1
     - 2
     - 10
     - 0x61
   * - 6
     - 0
     - P
     - 1
     - 3
     - 12
     - 0x01
   * - 7
     - 1
     - IDR
     - 1
     - 0
     - 0
     - 0x65
   * - 8
     - 1
     - P
     - 1
     - 1
     - 2
     - 0x01
   * - 9
     - 1
     - P
     - 0
     - 1
     - 4
     - 0x61
   * - 10
     - 1
     - P
     - 1
     - 2
     - 6
     - 0x01
   * - 11
     - 1
     - P
     - 1
     - 2
     - 8
     - 0x01
   * - 12
     - 1
     - P
     - 1
     - 2
     - 10
     - 0x01
   * - 13
     - 1
     - P
     - 0
     - 2
     - 12
     - 0x61
   * - 14
     - 1
     - P
     - 1
     - 3
     - 14
     - 0x01

The pictures are numbered by the header byte, as *BABBLER-VLC interface*,
section Header record, requires of the encoder core, so the streams that
the testbench checks are conforming. In picture 1 the content of
macroblock 6 is chosen so that P(6) equals the ``MTU`` and the macroblock
commits, while a reference coding of the same macroblocks, one header bit
longer, closes the slice before it. The case generator searches for that
content and fails without it. It also fails unless every picture has the
header byte of the table, ``non_ref`` is set in an I and in an IDR
picture, and the non-reference pictures hold at least 20 closes.

Pictures 11 to 14 hold the other edges of the slice-size rule with the
shorter header, all at macroblock 6 of the first slice. Picture 14 has the
macroblocks of picture 13, so the two are a reference and a non-reference
coding of the same content. The generator fails unless each row holds:

.. list-table::
   :header-rows: 1

   * - picture
     - ``MTU``
     - B
     - W
     - P(6)
     - decision
   * - 11
     - 513
     - 4,071
     - 63
     - 513
     - commit, while a reference coding closes
   * - 12
     - 513
     - 4,072
     - 63
     - 514
     - close
   * - 13 (reference)
     - 515
     - 4,096
     - 64
     - 515
     - commit
   * - 14
     - 515
     - 4,095
     - 63
     - 517
     - close

As written at commit 4567e01, the case has 720 macroblocks, 216 slices,
201 closes and 110 re-requests.

The release 1.1 testbench adds these checks:

* Every NAL unit has the header byte that the fields of its picture call
  for: 0x65 with ``idr``, 0x01 with ``p_picture`` and ``non_ref`` without
  ``idr``, and 0x61 otherwise.
* Every slice header is parsed by clause 7.3.3 for the unit's own header
  byte. Each field must match the records, and the header must be exactly
  as long as its fields, so a marking bit too many or too few fails.
* The quantizer sends bit 75 of every record without ``pic_start``,
  resent records included, as the opposite of the picture's value.
* A run whose pictures set ``non_ref`` fails at its end unless it has
  compared a unit with the header byte 0x01, a unit opened by a notice and
  one opened by a re-request in the same non-reference picture, a record
  without ``pic_start`` in a non-reference picture, and units of an IDR
  and of an I picture with ``non_ref`` set.
* In ``regs``, a record with ``mb_kind`` 7 sent while the block waits for a
  picture start leaves ``STATUS`` at 0. Sent after the first record of a
  picture, it sets ``STATUS.format_err`` and leaves ``MB_COUNT`` unchanged,
  a block beat after it sets ``format_err`` again, and the next record is
  counted.

The first three checks act in every run. In ``regs``, the units that are
not compared with ``nal.hex`` are only held to one of the three header
bytes. The sign-off keeps its twelve runs. In the run ``mtu_edges`` the
pictures of ``nonref`` follow those of ``mtu_edges``, with their own sizes
and ``MTU`` written at the picture start and with the redo latency, idle
cycles, stalls and seed of ``mtu_edges``. A separate run, ``nonref``,
codes the pictures of ``nonref`` alone and is not part of the sign-off.
The conformance check decodes ``nonref`` and checks the motion of inter
macroblocks against the last reference frame, not the frame before.

With the patches of commit e09c01c, ``make nonref-bench`` ran the fourteen
runs of the release 1.1 testbench in the simulator on the patched RTL.
Every run passed, and ``workload`` measured 29,989 cycles for the slowest
window of 128 macroblocks, as in release 1.0.1. The checks were seen to
fail. At the same commit, ``make nonref-bench-bad`` stopped the release
1.0.1 RTL at ``redo.hex`` line 16, where it closes the slice before
macroblock 6 of picture 1. At commit 2f68cee,
``make nonref-conformance-bad`` made the decoder reject a stream with 0x61
in the non-reference pictures.

With the patches of commit 4567e01, ``make nonref-bench`` ran the fourteen
runs in the simulator on the patched RTL and every run passed. ``workload``
measured 29,989 cycles for the slowest window of 128 macroblocks, as in
release 1.0.1. ``make nonref-conformance`` decoded the case, and ``make
nonref-check-vectors`` found the released cases unchanged. At commit
eb4753e, ``signoff run signoff/babbler_vlc_nonref.toml --only
lock,design,bench -j 4`` gave PASS in lock, design and bench (16 of 16
items) with ``bench_mb_window_cycles`` 29,989. Its other checks were not
run.

The new checks were seen to fail at commit 4567e01 on copies of the patched
RTL with one fault each. ``make nonref-bench-edges-bad`` stops the
``nonref`` run at picture 11 with a packer that reads the ``MTU`` without
bit 0, at picture 12 with one that commits at P(n) = ``MTU`` + 1, and at
picture 13 with one that takes an empty accumulator for a full word.
``make nonref-bench-kind7-bad`` stops ``regs`` at the ``STATUS`` read after
the record with ``mb_kind`` 7 when the ingress takes that record as any
other. A slice-size rule that counts the long header in non-reference
pictures already fails at picture 1, as ``make nonref-bench-bad`` showed
again on the release 1.0.1 RTL at that commit.

These points are not covered:

* Slices at first_mb_in_slice 65,535. The header byte for 0 to 16 leading
  zeros is checked on the NAL writer alone (``make nonref-header-check``),
  not in a whole picture. Such a picture has 65,536 macroblocks and about
  16 million cycles. The Verilator build ran ``workload`` at about 43,000
  cycles per second, so the picture would take about six minutes against
  17 s for the twelve sign-off runs, and the model would need about half
  an hour to write it.
* Pictures that alternate ``non_ref`` while the next picture start waits
  at the port, beyond what the pictures of ``nonref`` give.
* A record with both ``idr`` and ``p_picture`` set.
* A block that also loads ``non_ref`` in IDR pictures passes the
  testbench, because it still writes 0x65 and both marking flags there.

Power derivative
----------------

The power derivative ``babbler_vlc_lp`` has the function of release 1.0.1, so it takes no test data of
its own. Its sign-off runs the locked bench, with the same twelve runs as the block's, on the file list
``design_lp.json``, which differs from the block's in the three SRAM wrappers and the top level that
ties their test enables to ``scan_en``. A gated SRAM clock changes no port, so the bench cannot tell
a gate that is held open from a working one. ``make lp-gate-check`` runs the workload with
``tb/gate_check.sv`` as a second top level, which counts, from the first falling edge of ``clk`` after
reset, each SRAM clock's rising edges and the ``clk`` cycles with that SRAM's ``ce`` high, and passes
only when the two are equal for all 21 SRAMs. ``make lp-gate-check-bad`` holds the banks' gates open
and must see the check fail on the twelve banks alone.

Release 1.4
-----------

Release 1.4 (``babbler_vlc_lp_mtu``) changes the ``MTU`` reset value to 1,200, so its bench is the
locked bench with ``eco/lp_mtu/tb.patch`` applied in the patched copy of the sources, with five runs of
its own on the case ``mtu_reset`` that the patched model writes (``eco/lp_mtu/bench.rst``). Sign-off
runs the twelve released runs with the patched bench on the patched RTL and on the final netlist, and
its ``equiv`` and ``rtl`` checks prove the ECO's netlist against the patched RTL.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``mtu_reset_value``
     - a read of ``MTU`` held across the end of ``sys_rst_n``, at power-up, after an ``APPLY`` and in
       test mode
     - 0x4B0 in the first cycle after the reset, then every reset value
   * - ``mtu_core_reset``
     - ``rst_n`` alone with no ``APPLY`` since power-up, then again after an ``APPLY`` and a quiet
       ``sys_rst_n``
     - the next picture's slices cut at 1,200 both times
   * - ``mtu_core_reset_apply``
     - ``rst_n`` alone after an ``APPLY``
     - the next picture loads the snapshot (1,400)
   * - ``mtu_sys_reset``
     - ``sys_rst_n`` alone in mid-traffic
     - 0x4B0 in the first cycle, while the core codes on at 1,400
   * - ``mtu_both_resets``
     - both reset pins together
     - 0x4B0, and the next picture cut at 1,200

``make mtu-bench`` runs these and the released runs that touch registers and resets on the patched
RTL, and ``make mtu-bench-netlist`` runs the five on the ECO's final netlist. ``make mtu-bench-bad`` runs
them on release 1.3's final netlist and passes only if four fail on the old reset value while the
snapshot run passes. ``make mtu-bench-locked`` runs the locked bench on the patched RTL, where ``regs``,
``sys_reset`` and ``core_reset`` must fail exactly at their read of the old reset value and every other
run must pass. ``make mtu-bench-window`` runs the workload at an ``MTU`` of 1,200 never written and
prints ``mb_window_cycles``. The own checks of the ECO's layout (``make mtu-checks``) add scan shift and
capture, the clock tree, the cell mix and reset from X on the final netlist, the spare check with the
list of spares taken, the mask comparison with release 1.3's GDS and the proof against the patched
RTL.
