BABBLER-VLC microarchitecture
=============================

This page gives the units of ``babbler_vlc`` and the signals between them.
What is seen at the block's ports is in the interface page; this page is
for the RTL and its reviewers.

Conventions
-----------

* One clock domain per unit. Core units run on ``clk`` and take ``rst``, the
  active-high synchronous reset from ``vlc_reset_sync``. The register units
  run on ``sys_clk`` with ``sys_rst``.
* Flip-flops have no asynchronous reset, because the scan flops of the kit
  have none. Data registers that need no reset have none.
* Streams between units use valid and ready, with the AXI4-Stream transfer
  rule.
* A *chunk* carries up to 64 bits of the bitstream: ``data[63:0]`` holds
  them left-aligned, the first bit of the stream in bit 63, and ``bits``
  (7 bits, 1 to 64) gives their count; the bits below are 0. ``last`` marks
  the final chunk of a block or of a header.
* ``LANES`` (4 to 6) is a parameter of the top; block k of a macroblock goes
  to lane k mod ``LANES`` and to word k div ``LANES`` of that lane's bank,
  which ``cmd_word`` (3 bits) addresses.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``vlc_ingress``
     - port registers of the ``q_`` stream; owns the two bank sets; writes
       the coefficient banks and the header memory; counts TotalCoeff on
       arrival; drops beats after a core reset and after a re-request
   * - macroblock control
     - ``vlc_mb_control``
     - starts the header unit and the lanes on a full set, waits for the
       packer's decision, re-codes or re-requests, drives ``q_redo_``,
       asks for the configuration snapshot at a picture start
   * - header unit
     - ``vlc_header``
     - reads the record, availability, intra 4x4 mode and motion vector
       prediction, nC of every block, stale-intra check, header syntax as
       chunks, top-row context write-back on commit
   * - lane
     - ``vlc_lane`` (``LANES`` copies)
     - reads its bank, codes one block at a time by clause 9.2
   * - slice header
     - ``vlc_slice_header``
     - slice header bits as chunks
   * - packer
     - ``vlc_packer``
     - merges chunks in bitstream order, writes mb_skip_run, keeps the
       projected size, decides, rewinds, closes, writes the slice buffer
   * - NAL writer
     - ``vlc_nal_writer``
     - reads closed slices, inserts emulation-prevention bytes, drives
       ``m_axis_``
   * - registers
     - ``vlc_regs``, ``vlc_cdc``
     - register port, snapshot, shadow copy, status events

Bank sets
---------

Set s (0 or 1) is bank s of every lane plus header memory s. Ingress fills
a free set with one macroblock and marks it full. Macroblock control takes
full sets in arrival order and codes from them. A set is freed when its
macroblock commits or when a re-request drops it, never on a close, since
an inter macroblock is then re-coded from it. Ingress keeps, for each set,
these registers beside the memories:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``full``
     - 1
     - record and all blocks written
   * - ``mb_addr``, ``slice_mb``
     - 16, 16
     - from the record
   * - ``mb_kind``, ``pic_start``
     - 3, 1
     - from the record
   * - ``nblocks``
     - 5
     - blocks in the macroblock, 0 to 27
   * - ``kind[k]``
     - 2 each
     - block k's kind: 0 luma 4x4 or Intra16x16 DC (16 coefficients),
       1 AC (15), 2 chroma DC (4)
   * - ``loc[k]``
     - 5 each
     - block k's place: 0 to 15 luma4x4BlkIdx, 16 to 19 Cb AC, 20 to 23
       Cr AC, 24 Cb DC, 25 Cr DC, 26 Intra16x16 DC
   * - ``tc_luma[16]``, ``tc_cb[4]``, ``tc_cr[4]``
     - 5 each
     - TotalCoeff of each luma and chroma AC place (0 where absent;
       Intra16x16 AC counts 15 coefficients, its DC is not counted)

Unit signals
------------

Lane (``vlc_lane``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - one block command; the lane holds two
   * - ``cmd_set``, ``cmd_word``
     - in
     - 1, 3
     - bank set and word of the block
   * - ``cmd_kind``
     - in
     - 2
     - 0: 16 coefficients in slots 0 to 15; 1: 15 in slots 1 to 15;
       2: chroma DC, 4 in slots 0 to 3
   * - ``cmd_nc``
     - in
     - 5
     - nC, 0 to 16; ignored for chroma DC (nC = -1)
   * - ``bank_ce[1:0]``, ``bank_addr``
     - out
     - 2, 6
     - read enable of each bank of the lane, and the word
   * - ``bank_rdata0``, ``bank_rdata1``
     - in
     - 256, 256
     - read data of bank 0 and bank 1, one cycle after ``bank_ce``
   * - ``ch_valid``, ``ch_ready``, ``ch_data``, ``ch_bits``, ``ch_last``
     - out, in, out, out, out
     - 1, 1, 64, 7, 1
     - the block's chunks; ``ch_last`` on its final chunk
   * - ``level_err``
     - out
     - 1
     - pulse: a level was saturated to +-2,063
   * - ``flush``
     - in
     - 1
     - drop every command and chunk (re-code or re-request)

A block takes at most 20 cycles from its command to its last chunk, when
``ch_ready`` stays 1. The read data is captured in flops placed at the
banks' pins, and the set is selected after that capture. suffixLength runs
at one level a cycle, with every threshold compared a stage ahead.

Header unit (``vlc_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - pulse: code the macroblock of set ``start_set``
   * - ``start_set``, ``start_first``, ``start_slice_mb``
     - in
     - 1, 1, 16
     - its set, whether it opens a slice, and the actual first macroblock
       of the slice
   * - ``width_mbs``, ``height_mbs``
     - in
     - 9, 9
     - shadow copy
   * - ``hdr_ce``, ``hdr_addr``, ``hdr_rdata``
     - out, out, in
     - 2, 2, 64
     - read of words 0 to 3 of the record in header memory 0 or 1
   * - set registers of ingress
     - in
     -
     - ``nblocks``, ``kind``, ``loc``, ``tc_*`` of ``start_set``
   * - ``ctx_ce``, ``ctx_we``, ``ctx_addr``, ``ctx_wdata``, ``ctx_rdata``
     - out, out, out, out, in
     - 1, 1, 8, 192, 192
     - the three context macros side by side, one word a macroblock column
   * - ``info_valid``
     - out
     - 1
     - pulse: the fields below hold for the macroblock
   * - ``info_stale``
     - out
     - 1
     - intra macroblock whose ``slice_mb`` changes a neighbour's
       availability: to be re-requested, not coded
   * - ``info_skip``, ``info_intra``
     - out
     - 1, 1
     - coded as skipped; intra
   * - ``info_nc[k]``
     - out
     - 27 x 5
     - nC of block k
   * - ``info_qp``, picture fields
     - out
     - 6, ...
     - the record's QP (slice QP when first) and the picture fields from
       the last ``pic_start`` record, for the slice header
   * - ``info_non_ref``
     - out
     - 1
     - from release 1.1: record bit 75 of the last ``pic_start`` record,
       loaded with ``info_idr`` and ``info_p_picture``; 0 unless the
       picture is P and not IDR
   * - ``hc_valid``, ``hc_ready``, ``hc_data``, ``hc_bits``, ``hc_last``
     - out, in, out, out, out
     - 1, 1, 64, 7, 1
     - header chunks from mb_type through mb_qp_delta; none when skipped
       or stale
   * - ``commit``
     - in
     - 1
     - pulse: the macroblock committed; write its context and keep its QP
   * - ``flush``
     - in
     - 1
     - drop the macroblock in progress

The top-row context word of column c is written only when the macroblock
in column c commits. ``commit`` must come no later than the next ``start``
(the same cycle is allowed). The word holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - luma TotalCoeff of the bottom row, column i in bits 5i+4:5i
   * - 39:20
     - Cb and Cr TotalCoeff of the bottom row, two columns each
   * - 55:40
     - Intra4x4PredMode of the bottom row (2 unless I_NxN)
   * - 56
     - intra
   * - 108:57
     - motion vectors of the left and right 8x8 halves, {mvy[11:0],
       mvx[13:0]} each
   * - 143:128
     - first macroblock of the slice that the macroblock belongs to
   * - 146:144
     - macroblock class as coded (the record's kind, 2 for a P_Skip coded
       as P_L0_16x16)

Availability of B, C and D is taken from the stored slice start of the
neighbour's column word, and of A from the left register's copy; the
stale check compares that with the availability that the record's
``slice_mb`` gives by address. ``info_valid`` comes 6 cycles after
``start``, 9 for a P_Skip record. The above word read for a macroblock is kept in a
register as the above-left word of the next one, and is not replaced by a
re-code.

Packer (``vlc_packer``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``mb_valid``, ``mb_ready``
     - in, out
     - 1
     - one macroblock to merge
   * - ``mb_first``, ``mb_skip``, ``mb_p``, ``mb_nblocks``
     - in
     - 1, 1, 1, 5
     - opens a slice; coded as skipped; P slice; block count
   * - ``mb_last_in_pic``, ``mb_stream``, ``mb_idr``
     - in
     - 1, 4, 1
     - last of its picture; tdest; IDR tag (see below)
   * - ``sh_*``
     - in
     - chunk
     - slice header chunks, taken when ``mb_first``
   * - ``hc_*``
     - in
     - chunk
     - header chunks, taken unless ``mb_skip``
   * - ``lane_*[l]``
     - in
     - chunk
     - lane l's chunks; block k comes from lane k mod ``LANES``
   * - ``mtu``
     - in
     - 12
     - shadow copy
   * - ``dec_valid``, ``dec_commit``, ``dec_oversize``
     - out
     - 1, 1, 1
     - pulse with the decision; oversize: over 3,200 bits
   * - ``sb_*[m]``
     - out, in
     -
     - the four slice-buffer macros, whose ports the packer owns; word w is
       in macro w mod 4, row w div 4; the NAL writer's reads pass through
       the packer's arbiter
   * - ``nal_valid``, ``nal_ready``, ``nal_start``, ``nal_bytes``,
       ``nal_stream``, ``nal_idr``
     - out, in, out, out, out, out
     - 1, 1, 10, 12, 4, 1
     - one closed slice: first word, RBSP bytes, tdest, IDR tag
   * - ``nal_free``
     - in
     - 10
     - read pointer of the NAL writer; the packer stalls while it lacks room

The packer saves the write pointer, accumulator, bit count, slice word
count, emulation count with its zero-run state and the pending skip run at
the start of every macroblock, and restores them on a close. ``dec_valid``
comes on the fourth edge after the last chunk. ``flush`` drops a
macroblock between its acceptance and its decision. The NAL writer reads
the slice buffer through ``rd_valid``, ``rd_ready`` and ``rd_word``, with
``rd_data`` two cycles later; a write wins over a read of the same macro.
The packer stalls once 1,008 of the 1,024 words are in use.

Slice header (``vlc_slice_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``sh_start``
     - in
     - 1
     - pulse from macroblock control: code the header of a new slice
   * - ``first_mb``, ``slice_qp``
     - in
     - 16, 6
     - first macroblock and slice QP, taken with ``sh_start``
   * - ``p_slice``, ``idr``, ``frame_num``, ``poc_lsb``, ``idr_pic_id``
     - in
     - 1, 1, 8, 8, 8
     - picture fields from the header unit, taken with ``sh_start``
   * - ``non_ref``
     - in
     - 1
     - from release 1.1: ``info_non_ref``, read when the pic_order_cnt_lsb
       chunk is formed
   * - ``sh_valid``, ``sh_ready``, ``sh_data``, ``sh_bits``, ``sh_last``
     - out, in, out, out, out
     - 1, 1, 64, 7, 1
     - the header as four or five chunks: first_mb_in_slice, slice_type
       to frame_num, idr_pic_id in an IDR picture, pic_order_cnt_lsb with
       the flags after it, and slice_qp_delta

The pic_order_cnt_lsb chunk carries 8 bits, the two flags of a P slice and
the dec_ref_pic_marking flags: two in an IDR picture and one otherwise.
From release 1.1 it carries no marking flag when ``non_ref`` is 1, so the
packer counts one bit less. ``non_ref`` is not copied at ``sh_start``. The
header unit loads the next picture's fields only from a record read after
every macroblock of the current picture is decided, so the input cannot
change while a slice header of the picture is being formed.

NAL writer (``vlc_nal_writer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Takes slices from the packer in order, reads their words from the slice
buffer, writes the NAL header byte, inserts emulation-prevention bytes and
drives ``m_axis_``. It sustains five to seven input bytes a cycle while
``m_axis_tready`` is 1 (five on all-zero data). ``m_axis_tready`` goes
straight from the pin to the load enables of the output register and its
skid register.

The header byte is 0x61 for a slice without the IDR tag. Release 1.0.1
writes 0x65 for every slice with the tag. From release 1.1 a tagged slice
gets 0x65 when its slice_type is I and 0x01 when it is P, taken from the
first RBSP word as it leaves the read queue. first_mb_in_slice has z
leading zeros (z at most 16) and 2z + 1 bits, so the third bit of
slice_type, 1 for P (ue 5) and 0 for I (ue 7), lies at bit 2z + 3 of the
RBSP, which is bit 60 - 2z of the word. A search for the first one among
the top 17 bits selects it. Every slice starts on a word boundary, so that
bit is always in the first word.

IDR tag
~~~~~~~

A one-bit tag travels with each macroblock and each closed slice from
macroblock control to the NAL writer: ``mb_idr`` into the packer,
``slice_idr`` for the open slice, ``nal_idr`` to the NAL writer, and
``read_idr`` and ``fifo_idr`` there. Macroblock control copies it from its
``info_idr`` input with the header unit's fields. The tag is set in every
slice whose header byte is not 0x61. In release 1.0.1 these are the slices
of IDR pictures. From release 1.1 the top drives macroblock control's
``info_idr`` with ``info_idr | info_non_ref``, so the slices of a
non-reference P picture carry the tag as well. The NAL writer is its only
reader. The slice header takes ``info_idr`` and ``info_non_ref``
separately, so a non-reference picture carries no IDR syntax. The tag
registers keep their release 1.0.1 names, so the layout ECO finds them
where they are.

Port barrier
~~~~~~~~~~~~

Ingress counts the beats at its edge register, so it knows when the last
beat of the record with ``pic_end`` has been transferred. From then on
``q_ready`` stays 0 while ``redo_posted`` (a notice or re-request waits on
the ``q_redo_`` port) is 1, or while no resent record is awaited and a
beat or a bank set of the picture is still in use. Because ``q_ready`` is
registered, it is 0 for one cycle after every beat that could be a
picture's last one, which costs about one cycle a macroblock.

Registers (``vlc_regs``, ``vlc_cdc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vlc_regs`` holds the register map on ``sys_clk``. ``vlc_cdc`` holds the
snapshot handshake and the core's shadow copy: ``load_req`` from
macroblock control at a picture start, ``load_done`` back, and ``mtu``,
``width_mbs``, ``height_mbs`` to the core. The core side of the handshake
is reset by ``cross_rst``, ``sys_rst`` synchronized to ``clk``; while it is
1, a load that macroblock control asks for, or has under way, ends at once
with ``load_done`` and no copy, so macroblock control never waits on a
register port in reset. The copy registers load only in the cycle in which
a load that ``vlc_cdc`` asked for is answered with the snapshot, so their
enable starts at ``vlc_cdc``'s own registers. Core events (slice closed,
macroblock committed, re-request, oversize, level error, format error)
cross to ``sys_clk`` and are counted there; events may come in
consecutive core cycles and none is lost while both domains are out of
reset.
