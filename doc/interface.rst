BABBLER-VLC interface
=====================

``babbler_vlc`` takes quantized levels and macroblock header records from the
quantizer, codes them with Baseline-profile CAVLC as defined in the H.264
Recommendation (ITU-T H.264, *Advanced video coding for generic audiovisual
services*), and sends every slice as one NAL unit on a 64-bit AXI4-Stream.
This page states everything that can be seen at the ports and registers.
Bit numbering is little-endian throughout, and all fields are unsigned
unless marked signed (two's complement).

Five releases are built and signed off. They share the ports, pins and
register map, and differ in the function below. A statement that holds
only from a given release says so.

.. list-table::
   :header-rows: 1

   * - release
     - configuration
     - non-reference P pictures
     - ``MTU`` reset value
   * - 1.0.1
     - ``babbler_vlc``
     - no
     - 1,400
   * - 1.1
     - ``babbler_vlc_nonref``
     - yes
     - 1,400
   * - 1.2 (speed grade)
     - ``babbler_vlc_fast``
     - no, the function of release 1.0.1
     - 1,400
   * - 1.3 (power derivative)
     - ``babbler_vlc_lp``
     - no, the function of release 1.0.1
     - 1,400
   * - 1.4
     - ``babbler_vlc_lp_mtu``
     - no, the function of release 1.3
     - 1,200

A statement marked "from release 1.1" holds for release 1.1 only, since
releases 1.2 to 1.4 are built from the RTL of release 1.0.1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 979.2 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sys_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``sys_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``q_valid``, ``q_ready``
     - in, out
     - 1
     - clk
     - beat handshake
   * - ``q_header``
     - in
     - 1
     - clk
     - 1: header record, 0: 4x4 block
   * - ``q_data``
     - in
     - 256
     - clk
     - levels or header record
   * - ``q_redo_valid``, ``q_redo_ready``
     - out, in
     - 1
     - clk
     - slice-start notice and re-request handshake
   * - ``q_redo_replay``
     - out
     - 1
     - clk
     - 1: resend from ``q_redo_mb``, 0: notice only
   * - ``q_redo_stream``
     - out
     - 4
     - clk
     - stream of the picture
   * - ``q_redo_slice_mb``
     - out
     - 16
     - clk
     - first macroblock of the new slice
   * - ``q_redo_mb``
     - out
     - 16
     - clk
     - first macroblock to resend (replay 1), else equal to ``q_redo_slice_mb``
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - clk
     - AXI4-Stream handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - NAL unit bytes, byte j in bits 8j+7:8j, first byte in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 8
     - clk
     - valid bytes; all ones except on a last beat, where the low bytes are kept
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a NAL unit
   * - ``m_axis_tdest``
     - out
     - 4
     - clk
     - stream number of the NAL unit
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1
     - sys_clk
     - register request and write enable, one cycle for each access
   * - ``cfg_addr``
     - in
     - 16
     - sys_clk
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - sys_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - sys_clk
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - sys_clk
     - read data, valid with ``cfg_ack``; zero otherwise
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     -
     - scan chains 0 to 15 on ``clk``, chain 16 on ``sys_clk``

Every ``q_`` and ``m_axis_`` input is captured in a register at the block's
edge, and every such output comes straight from a register. Both streams
follow the AXI4-Stream rule: a transfer takes place on a rising edge of
``clk`` where valid and ready are both 1, and a source holds valid and its
data until the transfer.

Quantizer stream
----------------

A macroblock arrives as one header record followed by exactly the 4x4
blocks that its header makes present, in bitstream order. A skipped
macroblock (P_Skip) sends its header record alone.

Block beat
~~~~~~~~~~

With ``q_header`` = 0, ``q_data`` holds sixteen signed 16-bit levels:
slot i is ``q_data[16i+15:16i]``. Levels are in the zig-zag scan order of
the Recommendation's clause 8.5.6. The slots that are coded depend on the
block kind:

.. list-table::
   :header-rows: 1

   * - block kind
     - slots coded
     - maxNumCoeff
   * - luma 4x4 (Intra4x4 and inter macroblocks)
     - 0 to 15
     - 16
   * - Intra16x16 DC
     - 0 to 15
     - 16
   * - Intra16x16 AC, chroma AC
     - 1 to 15 (slot 0 is ignored)
     - 15
   * - chroma DC
     - 0 to 3 (slots 4 to 15 are ignored)
     - 4

A level must lie within -2,063 and +2,063. A level beyond that range is
coded as -2,063 or +2,063 and sets ``STATUS.level_err``.

Block order
~~~~~~~~~~~

The blocks of a macroblock follow its header record in this order:

1. Intra16x16 only: the luma DC block, always present.
2. Luma: for each 8x8 block b8 from 0 to 3 whose bit in the luma
   coded_block_pattern is set, its four 4x4 blocks 4*b8 to 4*b8+3
   (luma4x4BlkIdx order). Intra16x16 sends all sixteen AC blocks when its
   luma pattern is 15 and none when it is 0.
3. Chroma DC, Cb then Cr, when the chroma pattern is 1 or 2.
4. Chroma AC, the four Cb blocks then the four Cr blocks (chroma4x4BlkIdx
   order), when the chroma pattern is 2.

A macroblock therefore has at most 27 blocks. A beat whose ``q_header``
differs from what this order expects sets ``STATUS.format_err``; the
stream is then undefined until the next core reset.

A header record with ``mb_kind`` 7 sets ``STATUS.format_err`` when it
arrives where a record is due. The record is dropped and its macroblock is
neither coded nor counted. The block beats that follow it are dropped, and
each sets ``STATUS.format_err`` as a beat out of order. The next record is
taken as usual, but the picture lacks a macroblock, so the stream is
undefined until the next core reset. While beats are dropped after a core
reset or a re-request, a record with ``mb_kind`` 7 is dropped without an
error unless it is the record awaited (``pic_start`` set, or the resent
record).

Header record
~~~~~~~~~~~~~

With ``q_header`` = 1, ``q_data`` holds one header record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``mb_addr``
     - macroblock address in the picture, in raster order
   * - 31:16
     - ``slice_mb``
     - first macroblock of the slice that the encoder core assumed
   * - 34:32
     - ``mb_kind``
     - 0 I_NxN (Intra4x4), 1 Intra16x16, 2 P_L0_16x16, 3 P_L0_L0_16x8,
       4 P_L0_L0_8x16, 5 P_8x8 (four P_L0_8x8 sub-macroblocks), 6 P_Skip;
       7 is reserved and is a format error (see Block order)
   * - 35
     - ``pic_start``
     - first record of a picture, the one that carries the picture fields
   * - 41:36
     - ``qp``
     - QP_Y of the macroblock, 0 to 51, as the encoder's loop filter uses
       it: for a macroblock that sends no mb_qp_delta this is the inherited
       QP_Y of the macroblock before it
   * - 47:42
     - ``cbp``
     - bits 3:0 luma coded_block_pattern, bits 5:4 chroma pattern (0, 1 or
       2); Intra16x16 has luma 0 or 15; ignored for P_Skip
   * - 49:48
     - ``i16_mode``
     - Intra16x16 prediction mode, 0 to 3
   * - 51:50
     - ``chroma_mode``
     - intra_chroma_pred_mode, 0 to 3 (intra macroblocks)
   * - 55:52
     - ``stream``
     - stream number, given on the NAL units' ``m_axis_tdest``
   * - 63:56
     - ``frame_num``
     - frame_num of the picture. From release 1.1, a non-reference picture
       takes the frame_num of the last reference picture plus 1 (modulo
       256), and the next reference picture takes the same value (clause
       7.4.3). A picture is non-reference only when the block writes the
       header byte 0x01 for it (see NAL unit).
   * - 71:64
     - ``poc_lsb``
     - pic_order_cnt_lsb of the picture. From release 1.1, successive
       non-reference pictures must differ in ``poc_lsb`` (clause
       7.4.1.2.4). The picture order count of every picture up to and
       including the next reference picture must lie at most 128 after
       that of the last reference picture, because the decoder derives its
       upper bits from the last reference picture (clause 8.2.1.1).
   * - 72
     - ``idr``
     - the picture is an IDR picture (slice type I)
   * - 73
     - ``p_picture``
     - 1: P slices, 0: I slices
   * - 74
     - ``pic_end``
     - the record of the picture's last macroblock, address ``PIC_SIZE``
       width x height - 1
   * - 75
     - ``non_ref``
     - from release 1.1, 1: the picture is not used for reference
       (nal_ref_idc 0). It must be 0 unless ``p_picture`` is 1 and ``idr``
       is 0. In an IDR or an I picture the block ignores it, codes a
       reference picture and raises no flag. Release 1.0.1 reserves the bit
       and ignores it.
   * - 79:76
     - reserved
     - zero
   * - 87:80
     - ``idr_pic_id``
     - idr_pic_id of an IDR picture
   * - 127:88
     - reserved
     - zero
   * - 191:128
     - ``intra_modes``
     - I_NxN: Intra4x4PredMode of luma4x4BlkIdx b in bits 128+4b+3:128+4b
   * - 255:128
     - ``mv``
     - inter kinds: motion vector j in bits 128+32j+31:128+32j, with
       signed mvx in the low 16 bits and signed mvy in the high 16 bits,
       in quarter samples

Motion vector j is partition j: one for P_L0_16x16 and P_Skip, top then
bottom for 16x8, left then right for 8x16, and the four 8x8 blocks in
order for P_8x8. Horizontal components lie within -8,192 and 8,191,
vertical ones within -2,048 and 2,047. The reference is always index 0,
the last reference picture of the stream. From release 1.1, a P picture
that follows a non-reference picture is therefore predicted from the
reference picture before it.

The picture fields are ``stream``, ``frame_num``, ``poc_lsb``, ``idr``,
``p_picture`` and ``idr_pic_id``, and from release 1.1 also ``non_ref``.
They are read only from a record with ``pic_start`` set and hold for the
rest of the picture, its re-coded macroblocks and resent records included.
In any other record they are ignored. ``pic_end`` is not a picture field
and belongs to its own record.

No reserved bit is checked, so a record with a reserved bit set raises no
error.

A macroblock's header and blocks must fit the 3,200-bit limit of the
Recommendation's Annex A. A larger one is still coded and counted in
``OVERSIZE_COUNT``.

Coded stream
------------

The block writes slice data only. The sequence and picture parameter sets
are sent by the host and must hold these values, which the slice syntax
relies on:

.. list-table::
   :header-rows: 1

   * - parameter set field
     - value
   * - profile_idc, constraint_set0_flag
     - 66, 1
   * - seq_parameter_set_id, pic_parameter_set_id
     - 0, 0
   * - log2_max_frame_num_minus4
     - 4 (frame_num has 8 bits)
   * - pic_order_cnt_type, log2_max_pic_order_cnt_lsb_minus4
     - 0, 4
   * - bottom_field_pic_order_in_frame_present_flag
     - 0 (the slice header has no delta_pic_order_cnt_bottom)
   * - max_num_ref_frames
     - 1
   * - frame_mbs_only_flag, direct_8x8_inference_flag
     - 1, 1
   * - pic_width_in_mbs_minus1, pic_height_in_map_units_minus1
     - ``PIC_SIZE`` less one
   * - entropy_coding_mode_flag, num_slice_groups_minus1
     - 0, 0
   * - num_ref_idx_l0_default_active_minus1
     - 0
   * - pic_init_qp_minus26, chroma_qp_index_offset
     - 0, 0
   * - deblocking_filter_control_present_flag
     - 0
   * - constrained_intra_pred_flag, redundant_pic_cnt_present_flag
     - 0, 0

NAL unit
~~~~~~~~

Each slice is one NAL unit: one NAL header byte, then the slice's RBSP with
emulation-prevention bytes (0x03 before any byte of value 0 to 3 that
follows two zero bytes, clause 7.4.1). No start code is sent. The header
byte depends on the picture fields:

.. list-table::
   :header-rows: 1

   * - picture
     - header byte
     - nal_ref_idc, nal_unit_type
   * - IDR (``idr`` 1)
     - 0x65
     - 3, 5
   * - other I, or P with ``non_ref`` 0
     - 0x61
     - 3, 1
   * - P with ``non_ref`` 1, from release 1.1
     - 0x01
     - 0, 1

Release 1.0.1 writes 0x61 in every picture that is not IDR, whatever bit 75
holds. A record with both ``idr`` and ``p_picture`` set lies outside this
interface. Release 1.0.1 sends the units of such a picture with 0x65 and
release 1.1 with 0x01.

Slice header
~~~~~~~~~~~~

The slice header holds these syntax elements, in this order:

.. list-table::
   :header-rows: 1

   * - syntax element
     - coding
     - value
   * - first_mb_in_slice
     - ue(v)
     - first macroblock of the slice
   * - slice_type
     - ue(v)
     - 5 in a P picture, 7 in an I picture
   * - pic_parameter_set_id
     - ue(v)
     - 0
   * - frame_num
     - u(8)
     - ``frame_num``
   * - idr_pic_id
     - ue(v)
     - ``idr_pic_id``, in an IDR picture only
   * - pic_order_cnt_lsb
     - u(8)
     - ``poc_lsb``
   * - num_ref_idx_active_override_flag, ref_pic_list_modification_flag_l0
     - u(1), u(1)
     - 0, 0, in a P picture only
   * - no_output_of_prior_pics_flag, long_term_reference_flag
     - u(1), u(1)
     - 0, 0, in an IDR picture only
   * - adaptive_ref_pic_marking_mode_flag
     - u(1)
     - 0, in a reference picture that is not IDR
   * - slice_qp_delta
     - se(v)
     - slice QP - 26

The three marking flags form dec_ref_pic_marking, which clause 7.3.3 writes
only when nal_ref_idc is not 0. From release 1.1, a non-reference P picture
(header byte 0x01) has none of them, so its slice header is one bit shorter
than that of a reference P picture with the same fields. Release 1.0.1
writes adaptive_ref_pic_marking_mode_flag in every slice of a picture that
is not IDR. The slice QP is the ``qp`` of the slice's first macroblock.

Macroblock layer
~~~~~~~~~~~~~~~~

The macroblock syntax is that of clause 7.3.5 with CAVLC (clause 9.2):

* In a P slice, a skipped macroblock writes nothing; the count of skipped
  macroblocks before a coded one is written as mb_skip_run ue(v) ahead of
  it, and ahead of the slice's end only when that count is nonzero.
* A P_Skip record is coded as skipped only while the P_Skip motion vector
  prediction of clause 8.4.1.1, under the actual slice, equals its
  ``mv`` 0. Otherwise it is coded as P_L0_16x16 with coded_block_pattern 0.
* mb_type ue(v): I_NxN 0, Intra16x16 1 + i16_mode + 4 x chroma pattern
  + 12 (luma pattern 15); in a P slice, P_L0_16x16 0, P_L0_L0_16x8 1,
  P_L0_L0_8x16 2, P_8x8 3, and intra types 5 more than in an I slice.
* P_8x8 writes sub_mb_type ue(v) = 0 four times. No ref_idx is written.
* I_NxN writes, for each 4x4 block, prev_intra4x4_pred_mode_flag and, when
  it is 0, rem_intra4x4_pred_mode u(3), against the prediction of clause
  8.3.1.1. Intra macroblocks then write intra_chroma_pred_mode ue(v).
* Inter macroblocks write mvd_l0 se(v) (x then y) for each partition,
  against the prediction of clause 8.4.1.3.
* coded_block_pattern me(v) by Table 9-4 (chroma_format_idc 1), except in
  Intra16x16.
* mb_qp_delta se(v) when the coded_block_pattern is nonzero or the type is
  Intra16x16: the difference from the QP_Y of the previous coded
  macroblock in the slice (the slice QP for the first), wrapped into -26
  to 25.
* residual blocks in the block order above, each coded by clause 9.2 with
  nC from clause 9.2.1: coeff_token, trailing-one signs, levels,
  total_zeros and run_before.

Neighbours are those of clause 6.4 inside the current slice: macroblock
m is available to macroblock n when m >= the slice's first macroblock and m
lies inside the picture.

Slice size
----------

Every NAL unit has at most ``MTU`` bytes, counting its header byte and its
emulation-prevention bytes. The block decides each macroblock in turn with
this count.

While macroblock n is coded, let B be the RBSP bits of the slice up to and
including n (the slice header as written and any mb_skip_run written ahead
of n included), s the count of skipped macroblocks pending after n, and t
the tail that a close after n adds: ue(s) bits when the slice is P and
s > 0, plus one stop bit. Then

* W = floor(B / 64) is the count of complete 64-bit words,
* E is the exact count of emulation-prevention bytes that the first 8W
  bytes of the RBSP need,
* R = ceil((B + t) / 8) is the RBSP length in bytes if the slice closed
  after n, and
* the projected size is P(n) = 1 + R + E + ceil((R - 8W) / 2).

Macroblock n commits when it is the first of its slice or P(n) <= MTU, and
the slice closes before it otherwise. The bound E + ceil((R - 8W) / 2) is
never below the emulation-prevention bytes that the bytes after word W can
need, so no NAL unit passes the MTU unless its first macroblock alone does.

From release 1.1, B counts the shorter slice header of a non-reference
picture. Because W and the bound change with B, a slice decision in such a
picture can differ in either direction from that of a reference picture
with the same macroblocks.

A close before macroblock n writes the pending mb_skip_run (P slice, count
nonzero), the stop bit and zero alignment bits after macroblock n-1, and
ends the NAL unit. A new slice starts at n with no neighbours from the old
one:

* if n is inter (P_Skip included), the block re-codes it from its own copy
  and sends a notice: ``q_redo_replay`` = 0, ``q_redo_slice_mb`` =
  ``q_redo_mb`` = n;
* if n is intra, it sends a re-request: ``q_redo_replay`` = 1,
  ``q_redo_slice_mb`` = ``q_redo_mb`` = n, and the quantizer resends the
  stream from the record of n, with ``slice_mb`` = n.

An intra macroblock m whose ``slice_mb`` differs from the actual first
macroblock of its slice, such that any of its neighbours A, B, C or D
(clause 6.4.11) changes availability, is not coded: the block sends a
re-request with ``q_redo_slice_mb`` = the actual first macroblock and
``q_redo_mb`` = m. Inter macroblocks are always coded under the actual
slice, whatever their ``slice_mb``.

After a re-request, every beat is accepted and dropped until a header
record arrives whose ``mb_addr`` and ``slice_mb`` equal ``q_redo_mb`` and
``q_redo_slice_mb``. The quantizer must take the re-request and resend
before it sends a stale record that matches both. Macroblocks that were
accepted after the re-requested one are dropped.

The last macroblock of a picture, address ``PIC_SIZE.width`` x
``PIC_SIZE.height`` - 1, closes the slice after it. No notice is sent for
a picture's first slice.

Each notice and re-request is one transfer on the ``q_redo_`` handshake, in
the order of the closes. A second one waits until the first is taken.

Pictures are separated by a barrier at the port. After the last beat of a
picture (the last block of the record with ``pic_end``, or that record when
it has no blocks), ``q_ready`` stays 0 while any macroblock of the picture
is undecided and no resent record is awaited, and while a notice or
re-request waits on the ``q_redo_`` port. Every notice and re-request
therefore concerns the picture of the last record that the quantizer
transferred. The quantizer must take a notice or re-request whatever it
offers on ``q_``, because ``q_ready`` can stay 0 until it does. The last
beat itself may have to wait one cycle more than other beats, because
``q_ready`` comes from a register.

Registers
---------

Registers sit on ``sys_clk``. Reads of reserved bits and of unmapped
addresses return 0; writes to them, and to read-only registers, are
acknowledged and have no effect. Every ``sys_clk`` cycle in which
``cfg_req`` is 1 is one access, and ``cfg_ack`` is 1 in the cycle after it,
so a requester holds ``cfg_req`` for one cycle. A request that stands while
the port leaves reset is taken on the rising edge after the one on which it
leaves reset, or with ``test_mode`` = 1 on the first rising edge after
``sys_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x42564C43
     - block identifier
   * - 0x0004
     - ``MTU``
     - RW
     - 1,400; 1,200 in release 1.4
     - bits 11:0, bytes; a write below 512 sets 512, above 3,500 sets 3,500
   * - 0x0008
     - ``PIC_SIZE``
     - RW
     - 0x0044_0078
     - bits 8:0 width in macroblocks, bits 24:16 height in macroblocks; each
       is clamped to 1 to 256
   * - 0x000C
     - ``APPLY``
     - RW
     - 0
     - write 1 to bit 0: copy ``MTU`` and ``PIC_SIZE`` into the snapshot;
       reads bit 0 = a snapshot exists since ``sys_rst_n``, bit 1 = the
       core is loading it
   * - 0x0010
     - ``STATUS``
     - RW1C
     - 0
     - sticky: bit 0 ``level_err``, bit 1 ``oversize``, bit 2
       ``format_err``
   * - 0x0014
     - ``SLICE_COUNT``
     - RO
     - 0
     - NAL units closed
   * - 0x0018
     - ``MB_COUNT``
     - RO
     - 0
     - macroblocks committed
   * - 0x001C
     - ``REDO_COUNT``
     - RO
     - 0
     - re-requests sent
   * - 0x0020
     - ``OVERSIZE_COUNT``
     - RO
     - 0
     - macroblocks over the 3,200-bit limit

The counters count up and wrap. An event and a write-one-to-clear of the
same ``STATUS`` bit in one cycle leave the bit set.

The core codes with a shadow copy of ``MTU`` and ``PIC_SIZE``. At every
picture start (a record with ``pic_start``) the core asks for the
snapshot; when one exists, it loads it before coding the picture, and
otherwise keeps its present copy. A picture takes the snapshot as it
stands at most 6 ``sys_clk`` cycles after the last beat of its first
macroblock is transferred. An ``APPLY`` acknowledged before the record with
``pic_start`` is transferred always reaches that picture, and one
acknowledged later may reach it or the next picture. An ``APPLY`` write while the core is
loading takes effect after the load ends, so a load never mixes two
snapshots. Software writes ``MTU`` and ``PIC_SIZE`` first and ``APPLY``
last. After ``rst_n`` the shadow copy holds the reset values until the
next load.

Resets
------

Each reset is asynchronous at its pin and acts through a synchronizer on
its own clock: the logic behind enters reset on the second rising edge of
its clock after the pin falls, and leaves it on the second rising edge
after the pin rises. The handshake outputs of a domain (``q_ready``,
``q_redo_valid`` and ``m_axis_tvalid`` on ``clk``, ``cfg_ack`` on
``sys_clk``) are 0 from that edge until the domain leaves reset, so no port
accepts a transfer while the logic behind it is in reset. A transfer that
completes before that edge is taken.

``rst_n`` alone: every slice, macroblock, notice and packet in flight is
dropped. A NAL unit being sent ends without ``m_axis_tlast``; the packet
DMA takes ``rst_n`` as the reset of its stream port and drops the partial
unit. After the reset the ingress accepts and drops beats until a record
with ``pic_start``, so the quantizer can keep running; it must forget any
re-request that it had not answered. The shadow copy returns to its reset
values, and the register port goes on acknowledging every access.

``sys_rst_n`` alone: the registers and the counters return to their reset
values, the snapshot is dropped (``APPLY`` bit 0 reads 0), ``cfg_ack`` stays
0, and the core goes on coding with its shadow copy for as long as the
reset lasts. A load that meets the reset, or that a picture start asks for
while the port is in reset, ends at once without a copy, so every picture
is coded and sent during the reset. Counter events during the reset are
lost.

With ``test_mode`` = 1 both reset pins act directly, without their
synchronizers.
