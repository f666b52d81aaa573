Bench of release 1.4
====================

The bench of release 1.4 is the locked bench with ``tb.patch`` applied in the copy of the sources. It
expects ``MTU`` to read 1,200 (0x4B0) wherever the reset value shows, and it adds five runs that drive
each reset alone, both together and an access in the first cycle after ``sys_rst_n`` ends. The runs
read the case ``mtu_reset``, which the patched model writes into the copy (``model.patch``). The
released runs pass unchanged with the patched bench. The locked bench itself stays as released, and on
the patched RTL it fails exactly where it reads the old reset value.

Case mtu_reset
--------------

Pictures 0 and 1 have the reset settings of the shadow copy, so the core codes them at an MTU of 1,200
when no snapshot has been taken since ``sys_rst_n``. Their records carry no blocks, which keeps the
8,160 macroblocks of each picture to about 180,000 cycles. Pictures 2 and 3 belong to a second stream
and are coded at the settings of an ``APPLY``, with the old reset value of 1,400 as their MTU.

.. list-table::
   :header-rows: 1

   * - picture
     - kind
     - size
     - MTU
     - content
     - slices
   * - 0
     - IDR, stream 0
     - 120 x 68
     - 1,200 (reset)
     - I_NxN without residual, modes mostly as predicted
     - 25
   * - 1
     - P, stream 0
     - 120 x 68
     - 1,200 (reset)
     - P_Skip and P_L0_16x16 without residual, half each
     - 9
   * - 2
     - IDR, stream 1
     - 16 x 9
     - 1,400 (applied)
     - intra, medium levels
     - 9
   * - 3
     - P, stream 1
     - 16 x 9
     - 1,400 (applied)
     - inter and P_Skip, medium levels
     - 6

The model refuses the case unless another MTU changes a slice decision of every picture. For pictures 0
and 1 it tries every value that differs from 1,200 in one bit (1,201 to 3,248) and 1,400, and for
pictures 2 and 3 the value 1,200. A decision that another MTU turns is the first point where the slices
part, so a shadow copy that is one bit off cuts elsewhere. The patch also indexes the model's versions
once instead of sorting them for each macroblock, which took the case from 391 s to under 10 s. The
patched model writes the eight released cases exactly as committed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - pictures
     - drives
     - checks
   * - ``mtu_reset_value``
     - none
     - a read of ``MTU`` held across the end of ``sys_rst_n`` at power-up, after ``MTU`` 3,500 and an
       ``APPLY``, and in test mode
     - 0x4B0 in the first cycle after the reset ends, then every register's reset value
   * - ``mtu_core_reset``
     - 0, 1, 2, 3, 1
     - ``rst_n`` alone while the third NAL unit of picture 0 is sent, with no ``APPLY`` since power-up;
       then an ``APPLY`` of picture 2's settings, ``sys_rst_n`` with nothing in flight, and ``rst_n``
       alone in picture 3
     - ``APPLY`` reads 0 and ``MTU`` 1,200 during each core reset; picture 0 is cut at 1,200 from
       power-up and picture 1 after the first reset; picture 3 keeps the loaded 1,400 after the register
       port reset, and picture 1 is cut at 1,200 again after the second core reset
   * - ``mtu_core_reset_apply``
     - 2, 3
     - ``APPLY`` of picture 2's settings, ``rst_n`` alone in picture 2
     - picture 3 loads the snapshot and is cut at 1,400
   * - ``mtu_sys_reset``
     - 2, 3
     - ``APPLY`` of picture 2's settings, ``sys_rst_n`` alone in picture 2 with a read of ``MTU`` held
       across its end
     - 0x4B0 in the first cycle; the rest of picture 2 and picture 3, which finds no snapshot, keep
       the shadow copy's 1,400 and 16 x 9
   * - ``mtu_both_resets``
     - 2, 0
     - ``APPLY`` of picture 2's settings, both pins falling and rising at one moment in picture 2
     - 0x4B0 in the first cycle; picture 0 is cut at 1,200

Every run with traffic also compares every NAL unit, notice and re-request with the case, holds each
NAL unit to the MTU of its picture, and compares the counters from a quiet point after each reset.
The bench takes the address of the held read in its register port reset tasks and, in
``core_reset_pulse``, whether a snapshot must exist. Two mismatches now name their cause: a notice or
re-request at another macroblock than ``redo.hex`` gives reports the slice as closed late or early, and
a NAL unit that goes on where ``nal.hex`` ends it reports that. A block whose shadow copy resets to
1,400 shows the first.

Targets
-------

Every target builds the patched copy (``mtu-sources``) and, except ``mtu-bench-locked``, the case
first. Each writes its logs and a ``results.txt`` with one line a run under ``build/mtu_bench/``.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - runs
     - passes when
   * - ``mtu-bench``
     - patched RTL
     - the five new runs, ``regs``, ``core_reset``, ``sys_reset``, ``mtu_edges``, ``narrow``,
       ``boundary``, ``status_clear``
     - every run ends in ``BENCH PASS``
   * - ``mtu-bench-locked``
     - patched RTL, locked bench
     - the twelve runs of the sign-off
     - ``regs``, ``sys_reset`` and ``core_reset`` fail at their read of the ``MTU`` reset value and
       every other run passes
   * - ``mtu-bench-netlist``
     - ``NETLIST``, by default ``build/babbler_vlc_lp_mtu/final.v``, with the kit's cell models
     - the five new runs
     - every run ends in ``BENCH PASS``; a missing netlist fails
   * - ``mtu-bench-bad``
     - ``build/babbler_vlc_lp/final.v`` (release 1.3)
     - the five new runs
     - ``mtu_core_reset_apply``, which reads no reset value, passes and every other run fails at the
       reset value
   * - ``mtu-bench-ci``
     - patched RTL, then the derivative's own RTL
     - the five new runs on each
     - the first five pass, and the second five end as in ``mtu-bench-bad``

The lines that the failing runs must give are:

.. list-table::
   :header-rows: 1

   * - run
     - line
   * - ``mtu_reset_value``, ``mtu_sys_reset``, ``mtu_both_resets`` on release 1.3
     - ``BENCH FAIL MTU in the first cycle after register port reset: expected 000004b0, got 00000578``
   * - ``mtu_core_reset`` on release 1.3
     - ``BENCH FAIL slice of picture 0 closed late, before macroblock 386 where redo.hex line 1 closes it
       before 333 (MTU 1200)``
   * - ``regs``, locked bench
     - ``BENCH FAIL MTU reset value: register 0004 expected 00000578, got 000004b0``
   * - ``sys_reset``, locked bench
     - ``BENCH FAIL MTU after register port reset: register 0004 expected 00000578, got 000004b0``
   * - ``core_reset``, locked bench
     - ``BENCH FAIL MTU after register port reset in test mode: register 0004 expected 00000578, got
       000004b0``

Results
-------

Each target was run from the make file as it stands. Times are wall clock with four threads of the
simulator, and a target's time includes the copy and the case where they were rebuilt (5 s for the
case).

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
     - runs
   * - ``mtu-bench``
     - pass, 12 of 12
     - 13 s
     - new runs 0.1 to 3.2 s, released runs 0.4 to 1.3 s
   * - ``mtu-bench-locked``
     - pass, 9 passed and the 3 expected misses
     - 9 s
     - 0.1 to 1.2 s each
   * - ``mtu-bench-ci``
     - pass
     - 14 s with the copy and the case rebuilt
     - 0.1 to 2.3 s each
   * - ``mtu-bench-bad``
     - pass, 4 expected misses and the passing control
     - 17 s
     - 0.7 to 6.0 s each, the misses stop early
   * - ``mtu-bench-netlist`` on ``build/babbler_vlc_lp_mtu/final.v``
     - pass, 5 of 5
     - 86 s
     - 0.5, 50.7, 6.1, 7.4 and 19.7 s in the order of the runs table
   * - ``mtu-bench-netlist`` on a synthesis of the patched RTL (82,390 cells)
     - pass, 5 of 5
     - 107 s
     - 0.4, 53.4, 14.8, 13.9 and 24.0 s
   * - ``mtu-bench-netlist`` on release 1.3's final netlist
     - fails, as it must, in 4 of 5 runs
     - 17 s
     - 0.7, 2.6, 5.5, 4.0 and 3.5 s

The new runs take 465, 381,871, 16,852, 20,830 and 183,368 cycles of ``clk``. The run on the ECO's
netlist read ``final.v`` with a SHA-256 beginning ``22fa6526ede290cb``, written while the ECO's layout
was still being made. The released netlist has the same checksum, and ``mtu-bench-netlist`` passed on
it again within ``make mtu-checks`` of the clean-clone ``make signoff`` at 6cceb97.

The runs were also seen to fail on copies of the patched RTL with one fault each:

.. list-table::
   :header-rows: 1

   * - copy
     - runs that fail
   * - register reset 1,400, shadow copy 1,200
     - all but ``mtu_core_reset_apply``; ``mtu_core_reset`` at ``MTU during core reset``
   * - register reset 1,200, shadow copy 1,400
     - ``mtu_core_reset`` and ``mtu_both_resets``, each with the slice closed late
   * - shadow copy 1,201, 1,202, 1,204, 1,208 or 1,184
     - ``mtu_core_reset`` and ``mtu_both_resets``, closed late (early for 1,184)

``mtu-bench-locked`` was seen to fail on the derivative's own RTL, where its three runs pass, and
``mtu-bench-bad`` on the synthesis of the patched RTL, where its runs pass.

Limits
------

* ``mtu_core_reset_apply`` reads no reset value, so it passes on release 1.3 and serves as the control
  that the netlist runs at all.
* A run stops at its first failure. On release 1.3 the four misses stop before their later steps, and
  ``mtu_core_reset`` fails on picture 0 from power-up. Its second core reset, which must set a loaded
  1,400 back to 1,200, was not seen to fail on any design, because in this RTL the power-up reset and a
  later ``rst_n`` are the same reset.
* The locked bench stops at its first read of the old value, so the rest of ``regs``, ``sys_reset`` and
  ``core_reset`` runs only with the patched bench, where it passes.
* Each reset meets traffic at one moment, while the third NAL unit of the picture is sent, with one
  seed and one phase of ``clk`` against ``sys_clk``. A reset during a snapshot load is left to the
  released runs.
* The netlist runs simulate without the cells' delays, as the reset check does, with the typical
  corner's RVT models standing in for the other threshold voltages. The released runs were not run on
  a netlist.
* The new runs are not in the bench list of the copy's ``design.json``, which holds the twelve
  released runs that the sign-off takes; ``make mtu-checks`` runs them on the final netlist
  (``mtu-bench-netlist``) and CI runs ``mtu-bench-ci`` and ``mtu-bench-locked`` on the RTL since
  6cceb97.
