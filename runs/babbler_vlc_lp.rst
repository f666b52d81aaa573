Power derivative babbler_vlc_lp
===============================

The power derivative runs the function of release 1.0.1 at 979.2 MHz in its outline and with its pins,
and must take at most 120 mW at SS on the sign-off workload (``test=workload``, 139.1 us of ``clk`` at
1,021 ps) against the 163.9 mW of release 1.0.1. Its limits are ``signoff/babbler_vlc_lp.limits.toml``,
those of the block with that goal added. ``make lp-gds`` runs the block's flow into
``build/babbler_vlc_lp`` on the file list ``design_lp.json``, with the settings of
``flow/babbler_vlc_lp/settings.tcl`` over the block's and four threads.

Where release 1.0.1 spends its power
------------------------------------

The tables come from the power check of release 1.0.1 in ``make signoff`` at 7601458 (its
``power/instances.tsv`` and ``activity/activity.tcl``), sorted by ``flow/lib/power_breakdown.py``. The
stated SRAM powers are the limits' ``[power] macro_mw``, which the check adds to each SRAM whatever its
activity.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share
   * - SRAM clock pins, typical view
     - 55.40
     - 33.8%
   * - SRAM stated power
     - 85.00
     - 51.8%
   * - SRAM leakage
     - 2.71
     - 1.7%
   * - registers
     - 12.43
     - 7.6%
   * - clock tree (buffers and the 12 lane capture gates)
     - 5.87
     - 3.6%
   * - combinational logic
     - 2.21
     - 1.3%
   * - hold buffers
     - 0.09
     - 0.1%
   * - standard-cell leakage
     - 0.25
     - 0.2%
   * - block
     - 163.95
     - 100%

.. list-table::
   :header-rows: 1

   * - unit
     - standard cells (mW)
     - SRAMs (mW)
   * - lanes and coefficient banks
     - 5.35
     - 93.20
   * - slice buffer
     -
     - 23.08
   * - context memories
     -
     - 17.29
   * - header records
     -
     - 9.53
   * - ingress
     - 3.08
     -
   * - header
     - 1.80
     -
   * - NAL writer
     - 0.83
     -
   * - packer
     - 0.73
     -
   * - macroblock control
     - 0.43
     -
   * - slice header, clock crossing, register port
     - 0.28
     -
   * - clock tree, port and repair buffers of the flow
     - 8.35
     -

The typical view gives each SRAM clock pin 1.345 pJ on each edge, read, write or idle, so 55.2 of the
55.40 mW are paid on every cycle by memories that are mostly idle. ``make bench-access`` counts the
cycles with each memory's ``ce`` high over the workload run (136,276 cycles of ``clk`` after reset);
the activity of the power check gives the same shares.

.. list-table::
   :header-rows: 1

   * - memories
     - count
     - cycles with ``ce``
     - share
   * - coefficient banks (``fakeram7_64x256``)
     - 12
     - 3,420 to 4,405 each
     - 2.5 to 3.2%
   * - context memories (``fakeram_256x64``)
     - 3
     - 2,314 each
     - 1.7%
   * - slice buffer (``fakeram_256x64``)
     - 4
     - 17,062 to 17,087 each
     - 12.5%
   * - header records (``fakeram7_128x64``)
     - 2
     - 3,612 and 3,688
     - 2.7%
   * - all
     - 21
     - 128,424 of 2,861,796
     - 4.49%

Plan
----

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving
     - use
   * - The clock of each SRAM gated by its ``ce`` through the project's clock-gate wrapper, in memory
       wrappers of the derivative's own, the gate beside its SRAM in place of the buffer that release
       1.0.1 puts there
     - 55.40 mW x (1 - 0.0449) = 52.9 mW, less about 0.03 mW for the 21 gates, so about 111 mW
     - first
   * - Register clock gating of idle register groups
     - a few mW of the 12.43 mW of registers
     - only if the first lever leaves the goal missed, since it changes the units' RTL
   * - Clock tree power (trunk, buffer sizes)
     - under 2 mW of the 5.87 mW
     - only if the first lever leaves the goal missed
