Reference model
===============

The reference model in ``model/`` codes pictures exactly as ``babbler_vlc``
must, slice decisions included, and is written from the interface page
alone. It picks the version of each macroblock that matches the actual slice
start, codes it with CAVLC, decides commit or close with the slice-size rule,
and produces the NAL units, the AXI4-Stream beats, the notices and the
close-induced re-requests. A second part plays the quantizer: it makes the
content of every test and all the versions of a macroblock that the
quantizer can send. The model needs Python 3 and its standard library only.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``bits.py``
     - fixed-length and Exp-Golomb codes, trailing bits, emulation
       prevention and its count over the first bytes of a slice
   * - ``cavlc.py``
     - coeff_token, total_zeros and run_before tables, level saturation,
       coding of one block (clause 9.2) and its length
   * - ``header.py``
     - neighbour availability and patterns, intra 4x4 mode prediction, motion
       vector prediction, nC, the macroblock layer
   * - ``records.py``
     - header record and block beat formats, block order, coded slots
   * - ``slicer.py``
     - slice loop of one picture, slice header, projected size, closes, NAL
       units and beats, reading a case folder back
   * - ``content.py``
     - the quantizer side: plans, versions per availability pattern, level
       profiles, fitting a macroblock under a bit cap
   * - ``make_cases.py``
     - the test cases, the checks of what each must contain, file writing
   * - ``conformance.py``
     - decoding of every case by an independent H.264 decoder
   * - ``selftest.py``
     - unit checks worked by hand

Coding a picture
----------------

Macroblocks are taken in raster order. An intra macroblock is coded from the
version whose availability pattern is that of the actual slice start, and an
inter macroblock from its only version, so a stale version is never coded and
the output does not depend on timing. The macroblock is coded under the
actual slice with the QP of the previous macroblock of the slice as the
prediction, and a P_Skip record becomes P_L0_16x16 when its vector differs
from the P_Skip prediction. The model then forms B, the pending skip count
and the tail, counts E by scanning the first 8W bytes of the slice RBSP for
emulation prevention, and computes P(n) as the interface page gives it.

A macroblock that does not commit closes the slice, adds one line to
``redo.hex`` (a notice for an inter macroblock, a re-request for an intra
one), and is coded again as the first macroblock of a new slice. The last
macroblock of a picture closes the slice after it. Every attempt is kept in
a trace with its projected size, word count, prevention count and decision,
which the case checks read.

The counters in ``config.txt`` are counted as follows.

.. list-table::
   :header-rows: 1

   * - key
     - count
   * - ``slices``
     - NAL units
   * - ``closes``
     - closes before a macroblock, one for each line of ``redo.hex``
   * - ``rerequests``
     - closes before an intra macroblock
   * - ``oversize``
     - committed macroblocks with more than 3,200 bits of
       macroblock_layer(), from mb_type to the end of the last residual block
   * - ``level_err``
     - 1 when a coded slot of a coded version lies beyond +-2,063

In a case whose pictures differ in size or MTU, each picture is coded with its
own settings, which ``config.txt`` gives per picture.

Where the interface page leaves a choice, the model takes these readings.
The mb_skip_run ahead of a macroblock is not part of its 3,200 bits, which
follows Annex A, and the cases keep every macroblock near the limit far
enough from it that either reading gives the same count. An oversize
macroblock is placed first in its picture, so it is decided once. Ignored
slots hold levels within range. Bytes of a last beat above ``tkeep`` are 0.
In ``beats.hex`` the ``slice_mb`` field (bits 31:16) is 0, since the
testbench writes its own value there, and the picture fields are written only
in the record with ``pic_start``.

The quantizer side
------------------

Each case gives a plan for every macroblock, drawn from (seed, picture,
address): the kind, coded_block_pattern, QP, motion vectors, level profile
and an optional bit cap. A macroblock without mb_qp_delta takes the QP of the
macroblock before it. A version adds what depends on the availability
pattern, drawn from (seed, picture, address, pattern): intra prediction modes
that are legal for the samples the pattern leaves available (clauses
8.3.1.2, 8.3.3 and 8.3.4), and the levels. An intra macroblock gets one
version for the pattern of every slice start of its picture up to itself,
and an inter macroblock one version with pattern 10. A P_Skip record carries
the P_Skip prediction under the slice start of its first coding, so a close
before it can turn it into P_L0_16x16. The first picture of a stream and every
picture marked IDR are IDR pictures, whose idr_pic_id counts the IDR pictures
of the stream unless the case gives it.

Versions with a cap have their levels scaled until macroblock_layer() and
any mb_skip_run ahead lie just under the cap, under every slice start that
can code them (an inter macroblock is also checked as the first of a new
slice). Every other version is only scaled down, to stay under 3,100 bits.
Magnitudes stay within 2,063 except in the levels case.

Test cases
----------

.. list-table::
   :header-rows: 1

   * - case
     - pictures
     - MTU
     - macroblocks
     - beats
     - NAL bytes
     - slices
     - closes
     - re-requests
   * - ``workload``
     - 40 x 4, 2 streams, I I P P
     - 1,400
     - 640
     - 39,547
     - 235,001
     - 201
     - 197
     - 175
   * - ``syntax``
     - 11 x 6, 2 streams, 7
     - 2,500
     - 462
     - 6,145
     - 40,543
     - 21
     - 14
     - 9
   * - ``levels``
     - 4 x 3, 2 streams, I P, IDR P x 11
     - 3,500
     - 168
     - 3,981
     - 17,639
     - 14
     - 0
     - 0
   * - ``mtu_edges``
     - 8 x 12, I P P P
     - 512
     - 384
     - 5,052
     - 21,139
     - 51
     - 47
     - 25
   * - ``stale``
     - 8 x 6, I P P
     - 512
     - 144
     - 2,764
     - 8,643
     - 21
     - 18
     - 14
   * - ``wide``
     - 256 x 2, I P
     - 1,400
     - 1,024
     - 18,376
     - 62,101
     - 48
     - 46
     - 37
   * - ``narrow``
     - 1 x 40, I P P
     - 600
     - 120
     - 2,007
     - 15,130
     - 34
     - 31
     - 22
   * - ``boundary``
     - 72: 2 x 2, 3 x 2, 1 x 3, 1 x 1, 4 streams
     - 512 to 1,100
     - 223
     - 4,761
     - 39,047
     - 109
     - 37
     - 17

``workload`` is the design point: intra macroblocks of 3,108 to 3,170 bits
(Intra16x16 and I_NxN), P pictures with 15% inter and 15% skipped
macroblocks, and a close about every third macroblock. ``syntax`` reaches
every macroblock kind, every coeff_token, total_zeros and run_before entry,
P_Skip kept and turned into P_L0_16x16, both directional predictions of
16x8 and 8x16, the above-left substitution, intra modes equal and unequal to
their prediction and wrapped mb_qp_delta. ``levels`` codes 2,063, 2,064,
-2,063, -32,768 and 32,767 at every suffixLength from 0 to 6, each reached
by a ladder of smaller levels. Its second stream, an IDR picture with
idr_pic_id 255 and eleven P pictures, puts a stray level as the highest
coefficient of every block: 1 or -1 with one more bit of the 16 set (3,
5, ..., 0x2001, 0x4001, 0x8001 and -3, ..., -8,193, 0x7FFF), most of them
beyond the range, so that only the saturated level and not a trailing one
is right. ``stray_layout`` places each of the 30 values in each coded slot of
each lane, for 4, 5 or 6 lanes, in 134 macroblocks of 26 blocks. ``mtu_edges`` holds an oversize macroblock,
macroblocks of 3,197 to 3,199 bits in back-to-back closes, a slice whose last
macroblock has P(n) equal to the MTU, and a close inside a skip run of 30
that leaves a run of 53 to end the picture. ``stale`` closes before inter
macroblocks whose second successor is intra with other neighbours under the
new start, and before intra macroblocks.

``boundary`` holds the picture barrier cases of the protocol check in pictures
0 to 6 (2 x 2, MTU 512), two pictures with a close before every macroblock
after the first, and 63 more pictures in four streams, one size each: 2 x 2,
3 x 2, 1 x 3 and runs of 1 x 1 pictures, whose picture starts follow each
other closely. Most pictures change the MTU or the size, and some have the
change applied during the load of the picture before. IDR pictures have
idr_pic_id 255, 128, 200, 254 and 127. The checks of the case hold the closes
of pictures 0 to 8 to the planned macroblocks.

The exact slice and the skip-run close are found by searching the cap of one
macroblock, and the caps found are kept in ``MTU_EDGES_CAPS``. With no
prevention byte counted, P(n) never equals 512, because 511 is 7 more than a
multiple of 8 and R - 8W + ceil((R - 8W) / 2) never equals 7, so the first
macroblocks of that slice carry blocks that need prevention bytes.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - does
     - time
   * - ``python3 model/selftest.py``
     - unit checks
     - 0.5 s
   * - ``python3 model/make_cases.py [NAME ...] [--coverage]``
     - writes ``tests/cases``
     - 55 s
   * - ``python3 model/slicer.py tests/cases/NAME``
     - codes ``beats.hex`` again and compares with the other files
     - 1 s
   * - ``python3 model/conformance.py [OUT]``
     - decodes every case (``make conformance``, OUT defaults to
       ``build/conformance``)
     - 9 s

As a library, the folder goes on ``sys.path``, and
``make_cases.CASES[name]().run()`` returns the generator and a result with
the NAL units, notices, counters and trace.

Conformance
-----------

For every case and stream, ``conformance.py`` writes an Annex B file of start
codes, a sequence and a picture parameter set with the values of the
interface page and the stream's picture size (level_idc 40, no cropping and
no VUI; a stream of pictures of two sizes fails), and the case's NAL
units taken from ``nal.hex``. The H.264 decoder of Debian's ffmpeg package
decodes it with ``-err_detect crccheck+bitstream+buffer+explode -v error``.
A case fails on any of these:

* a decoder message or a nonzero exit,
* decoded bytes other than frames x 384 x width x height,
* a macroblock whose type or QP in the decoder's debug map differs from the
  model,
* an inter macroblock without luma residual whose luma samples, away from
  partition edges, differ from the quarter-sample prediction (clause
  8.4.2.2.1) out of the previous decoded frame, which checks the decoded
  motion vectors,
* ``beats.hex`` coded again by the model not giving ``nal.hex``,
  ``redo.hex`` and the counters.

The decoder accepts level_prefix above 15, so the level range is held by the
model's own saturation and not by this check. A model with the above-left
substitution removed fails the motion check, and one with the slice QP one
too high fails the QP map.

With one coeff_token code wrong, every case that uses it fails::

    $ python3 model/conformance.py build/conformance-corrupt --corrupt-table
    coeff_token nC 0-1 TrailingOnes 1 TotalCoeff 1: 01 replaced by 10
    workload: PASS (30.6 s)
    syntax: FAIL (1.6 s)
        stream 0: decoder says: [h264 @ 0x55dbb5843200] corrupted macroblock 5 0 (total_coeff=16) | ...
        stream 2: decoder says: [h264 @ 0x564163a31200] negative number of zero coeffs at 2 0 | ...
    levels: FAIL (0.2 s)
        stream 0: decoder says: [h264 @ 0x562700c05200] top block unavailable for requested intra mode | ...
    ...
    1 passed, 6 failed

``workload`` passes because its dense blocks never use that code.
