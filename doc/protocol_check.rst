Slice protocol model check
==========================

The slice close, rewind, notice and re-request protocol is checked in two
Murphi models under ``model/murphi/``, explored exhaustively by the rumur
model checker:

* ``slice_messages.m`` holds the messages between the quantizer, the block
  and the packet DMA: header records that carry the assumed slice start,
  block beats, the packer's commit or close, notices and re-requests with
  the resend, the beats dropped after a re-request, a core reset and the
  macroblocks committed to the output. Beats accepted by the block wait in
  one queue of four, and a message that a state does not expect is an
  error.
* ``slice_pipeline.m`` steps the ingress, macroblock control and the packer
  decision one core cycle at a time, with the tables of *BABBLER-VLC
  microarchitecture*, section Bank sets: the two bank sets with their full
  flags and arrival order, the pending notice or re-request, the drop mode
  after a re-request and the drop mode after a core reset. The quantizer, the
  decision and the reset are free inputs in every cycle.

Both models run on a picture of 2 x 2 macroblocks, two pictures in a row,
every mix of intra and inter macroblocks in each picture, any commit or
close that the slice-size rule allows, and one core reset at any point. This
is the smallest size at which a close, a stale re-request and the next
picture all meet while both sets are full.

``make model`` runs ``model/murphi/run.sh``, which needs the Debian package
rumur, compiles the generated verifier with ``gcc -O2 -mcx16`` and runs it
on two threads. A model passes when the verifier finds no error, and every
``cover`` statement in it must be reached.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a set is written only while free, and a set stays in use until its
       macroblock commits or a re-request drops it (pipeline model)
   * - data
     - a committed intra macroblock comes from a record whose ``slice_mb``
       gives every neighbour the availability it has under the actual slice
       start, and from the picture being coded
   * - order
     - every macroblock of a picture is committed exactly once and in raster
       order, and no picture is coded twice
   * - picture of a transfer
     - the quantizer applies each notice and re-request to the picture that
       raised it
   * - progress
     - no deadlock, and from every state both pictures can still finish
   * - messages
     - a block beat where a header record is due, a record out of order and
       a re-request of a macroblock never sent are errors (message model)

Results
-------

The figures are from ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``slice_messages.m``
     - 251,648
     - 527,296
     - 2 s
     - no error
   * - ``slice_pipeline.m``
     - 336,512
     - 2,009,280
     - 9 s
     - no error

Both models were also run once with five macroblocks in rows of three
(2,245,632 and 2,740,224 states, 17 s and 88 s) and found no error. Larger
pictures were not run.

Each check was seen to fail on a changed model before it was trusted:

.. list-table::
   :header-rows: 1

   * - change
     - failure
   * - set released on a close
     - ownership invariant
   * - re-request drops only the re-requested set
     - macroblock out of order
   * - no drop mode after a re-request
     - macroblock out of order
   * - first macroblock of a slice may close
     - picture coded twice
   * - no stale-intra check
     - intra macroblock coded from the wrong version
   * - quantizer does not rewind on a re-request
     - deadlock
   * - first record of a picture held at the head of ingress, or not held
     - transfer tied to another picture
   * - barrier open while a notice or re-request waits on the port
     - transfer tied to another picture
   * - barrier closed while a resent record is awaited
     - deadlock

Findings
--------

**Picture of a notice or re-request.** A notice or re-request names a
macroblock and a slice start but not a picture, so the quantizer must tell
from the order of events which picture it concerns. An earlier form of
*BABBLER-VLC interface*, section Slice size, and of ``vlc_ingress`` held the
record of a picture's first macroblock at the head of ingress, after its
transfer, until the picture before it had committed. That fails. In the counterexample
macroblock 2 of picture 0 is intra. Macroblocks 0 and 1 commit, and the
record of picture 1's macroblock 0 is transferred and waits behind the sets.
Macroblock 2 then closes with a re-request (slice start 2, resend from 2),
which the quantizer ties to picture 1, the picture of the last record it
transferred. It resends picture 1 from macroblock 2 with ``slice_mb`` 2, and
the block codes that record as macroblock 2 of picture 0. A notice ties the
wrong picture's slice start in the same way.

The interface now separates pictures by a barrier at the port, and the
models check that form (``HOLD`` = 2). After the last beat of a picture,
``q_ready`` stays at 0 while a macroblock of the picture is undecided and no
resent record is awaited, and while a notice or re-request waits on the
``q_redo_`` port. Both conditions are needed. Without the second, an inter
macroblock 1 closes with a notice, the picture commits to its end while the
notice waits, the first record of picture 1 is transferred, and the
quantizer, taking the notice only then, ties it to picture 1. The models
also pass with a barrier without the second condition when the quantizer
ties a transfer to the last record it sent before ``q_redo_valid`` rose.
``HOLD`` = 1 reproduces the first counterexample.

The RTL implements this barrier in ``vlc_ingress`` with the ``pic_end`` bit
of the header record. Ingress counts every beat transferred at the port,
dropped ones included, and takes each macroblock's block count from the
``mb_kind`` and ``cbp`` of its record, so it knows the picture's last beat
when that beat reaches the port register. Because ``q_ready`` comes from a
register, it is 1 at most every other cycle while the next beat may be the
last of a picture: when a record is due, when one block of the ``pic_end``
macroblock remains, before a resent record and after a core reset. After
the last beat, ``q_ready`` stays at 0 while a notice or re-request waits on
the port, and, unless a resent record is awaited, while a beat of the
picture waits in ingress or a bank set is in use. A set is in use from its
record until its macroblock commits or a re-request drops it, so this
covers every undecided macroblock that is not to be resent. The next beat
transferred, from a resend or from the next picture, opens the barrier, and
a core reset clears it.

*Test case* ``picture_end_rerequest``: two pictures of 2 x 2 macroblocks,
intra macroblock 2 and inter macroblocks elsewhere, an MTU at which
macroblock 2 closes, and no idle quantizer cycles, so that the next
picture's first record is offered while macroblock 2 waits for its
decision. That record must not be transferred before every macroblock of
the first picture has committed, and the output must match ``nal.hex``.

*Test case* ``picture_end_notice``: two 2 x 2 pictures with inter macroblocks
only, an MTU at which macroblock 1 closes, and the testbench quantizer
holding ``q_redo_ready`` at 0 until it has offered the next picture's first
record. ``q_ready`` must stay at 0 for that record until the notice is
taken, and the quantizer's ``slice_mb`` for the second picture must stay 0.

**Barrier during a resend.** A barrier that stays closed while a resent
record is awaited deadlocks. In the counterexample intra macroblock 1
closes with a re-request (slice start 1, resend from 1) while the record of
macroblock 3, the last of the picture, waits in the port register. Ingress
drops it and the barrier closes, the quantizer takes the re-request and
rewinds to macroblock 1, and ``q_ready`` stays at 0 because macroblock 1 is
undecided. The interface opens the barrier while a resent record is
awaited.

*Test case* ``picture_end_resend``: a 2 x 2 picture whose intra macroblock 1
closes while the last record of the picture is already in the block, with
the quantizer taking the re-request at once. The resent records must be
taken within the redo latency, and the output must match ``nal.hex``.

**Set release.** Releasing a set on a close lets ingress write the next
header into the set of the inter macroblock being coded again. In the
counterexample all macroblocks are inter, macroblock 0 commits, macroblock 1
closes and its set is released while its notice is sent and it is coded
again. This confirms the rule that a set is released only on a commit or a
drop.

*Test case* ``inter_close_full_sets``: inter macroblocks at an MTU that closes
every second slice, with no idle quantizer cycles, so that both sets are full
at every close. The output must match ``nal.hex`` and ``redo.hex``.

**Resent record match.** With a barrier that opens while a re-request waits
to be taken, the quantizer can send on into the next picture before it
takes the re-request, and a match on ``mb_addr`` alone then takes the next
picture's record of the same address. In the counterexample intra
macroblock 1 of picture 0 closes with a re-request (slice start 1, resend
from 1) after the whole picture has been sent, the quantizer sends
macroblocks 0 and 1 of picture 1, and macroblock 1 of picture 1
(``slice_mb`` 0) is coded in picture 0. With
the barrier as specified no record of the next picture arrives before the
resend, and a match on ``mb_addr`` alone also passes. The match on both
fields stays, so that the order of records alone does not carry it.

*Test case* ``rerequest_same_address``: ``picture_end_rerequest`` with intra
macroblock 1 closing instead, the testbench quantizer offering the second
picture's macroblocks 0 and 1 before it takes the re-request. Neither may be
transferred before the re-request is taken, and the output must match
``nal.hex``.

**A rule that never binds.** The rule that the quantizer takes a re-request
before it sends a record matching it was never needed: no reachable state
has the quantizer about to send such a record at this size. It stays as
specified and needs no test of its own.

Modelling decisions
-------------------

* In the pipeline model an intra macroblock sends one block beat after its
  record and an inter macroblock none, so both shapes of macroblock occur.
  In the message model every macroblock sends one block beat.
* Availability uses the neighbours A, B, C and D of clause 6.4.11 of the
  H.264 Recommendation on a picture two macroblocks wide.
* The packer may commit or close at any time after a macroblock starts,
  except that the first macroblock of a slice always commits and the last
  one of a picture closes after it.
* ``q_ready`` comes from a register, so the port register takes a beat only
  in a cycle that it started empty, and the barrier is judged on the state
  at the start of the cycle. Ingress and macroblock control see each
  other's set changes one cycle later, since no bypass is stated.
* The quantizer ties a transfer to the picture of the last record that it
  transferred before it takes the transfer. A resent record is awaited from
  the transfer of a re-request until the quantizer sends its first record.
* Drop mode starts in the cycle after the re-request, and beats taken in the
  cycle of the re-request are written into sets that the re-request drops.
* A notice or re-request that meets a busy port waits in macroblock control,
  and the inter macroblock is coded again after its notice is posted.
* A transfer on ``q_redo_`` and a core reset in the same cycle count as no
  transfer, and the quantizer forgets the re-request.

What the models leave out
-------------------------

* Bit counts, chunks, the projected size and the slice-size rule itself,
  since the decision is free.
* The lanes, the header unit, the slice header and the NAL writer, with
  their latencies, and output back-pressure.
* The snapshot load at a picture start, the register port and ``sys_rst_n``.
* More than one block per macroblock, skip runs, streams, format errors
  and the Annex A limit.
* Pictures larger than 2 x 2 in the committed runs, more than two pictures
  and more than one core reset.
* The edge register and skid buffer of ingress: the pipeline model has a
  port register of one beat, the message model a queue of four.
