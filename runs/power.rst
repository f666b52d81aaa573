Power and IR drop
=================

Power and static IR drop have been measured once, by the first whole sign-off on the layout of
9376bc1 (``signoff run signoff/babbler_vlc.toml -j 4``, record *Sign-off*, section First whole sign-off). Its power
check takes the activity of the workload test (``test=workload``, 139.1 us of ``clk`` at 1.021 ns),
the extracted layout and the SS Liberty of the cells, and gives each instance its internal, switching
and leakage power. The IR check then solves the static drop of VDD and VSS at SS (0.63 V) from those
instance powers. Both rest on the SRAMs' typical view and on the powers stated for them, so every
figure here is an estimate.

Block
-----

.. list-table::
   :header-rows: 1

   * - part
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - standard cells
     - 14.85
     - 5.77
     - 0.25
     - 20.9
   * - SRAMs, typical view
     - 55.36
     - 0.03
     - 2.71
     - 58.1
   * - SRAMs, stated power
     -
     -
     -
     - 85.0
   * - block
     -
     -
     -
     - 164.0

The check reports 164.0 mW, 143.1 mW of it in the SRAMs. The 85.0 mW are the powers that the locked
limits file states for each master (``[power] macro_mw``), which the power check adds to each SRAM's
Liberty figure. The Liberty figure is almost all clock: the typical view gives its clock pin 1.345 pJ
on each edge, 2.63 mW at 979.2 MHz whether the memory is read, written or idle, and 128.9 uW of
leakage. The three masters have the same view at 0.7 V and 25 C, which the check does not scale to
SS.

.. list-table::
   :header-rows: 1

   * - master
     - count
     - typical view, each (mW)
     - stated, each (mW)
     - all (mW)
   * - ``fakeram7_64x256``, coefficient banks
     - 12
     - 2.77
     - 5.0
     - 93.2
   * - ``fakeram_256x64``, context and slice buffer
     - 7
     - 2.77
     - 3.0
     - 40.4
   * - ``fakeram7_128x64``, header records
     - 2
     - 2.76
     - 2.0
     - 9.5
   * - all
     - 21
     - 58.1
     - 85.0
     - 143.1

IR drop
-------

The IR check drew the same instance powers as the power check, 164.0 mW in all and 143.1 mW in the
SRAMs, not the 85 mW of stated SRAM power alone. From its VDD report::

    Net              : VDD
    Total power      : 1.64e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 1.31e-02 V
    Percentage drop  : 2.08 %

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - place
     - left of the 3% (18.9 mV)
   * - VDD
     - 2.08%, 13.1 mV
     - header memory 1, (50.7, 122.5) um
     - 0.92%, 5.8 mV
   * - VSS
     - 1.87%, 11.8 mV
     - header memory 1, (50.7, 122.2) um
     - 1.13%, 7.1 mV

Six-row stacks and the denser M8 mesh
-------------------------------------

The stacks from M5 to M8 were cut to six rows of cuts to clear M6.W.2 (commit 0bf72a3). The second
whole sign-off, on the layout of 3bb6696 with those stacks, then failed the VDD drop (record
*Sign-off*, section Second whole sign-off):

.. code-block:: text

   fail drop/VDD: 3.0725 % (at most 3), 19.4 mV at g_hdr[1].u_hdr_mem.u_macro (50.696, 122.544)
   pass drop/VSS: 2.8725 % (at most 3), 18.1 mV at g_hdr[1].u_hdr_mem.u_macro (50.696, 122.16)

The worst nodes were all SRAM supply pins (header memories 19.4 and 18.8 mV, context and slice
buffers about 14.5 mV, banks about 14 mV), against at most 6 mV at any standard cell. An SRAM takes
its current from the 0.12 um M5 straps over it (3.9 ohm per um), and each strap from the stacks
where it meets an M8 strap, every 21.6 um. With six cuts a level a stack has about 4.7 ohm, roughly
three times what it had before. Both the M5 run and the stacks scale with the M8 pitch, so M8 now
runs at 10.8 um, half the pitch of M9. M8 carries no signal, so the only cost is the extra stack pads
on M6 and M7. A run of the ``ir`` check alone (``signoff run ... --only ir --out
build/signoff/irtrial`` on a trial build of that change) gave:

.. list-table::
   :header-rows: 1

   * - rail
     - M8 at 21.6 um (3bb6696)
     - M8 at 10.8 um (trial)
   * - VDD
     - 3.07%, 19.4 mV
     - 1.76%, 11.1 mV
   * - VSS
     - 2.87%, 18.1 mV
     - 1.62%, 10.2 mV

The routed trial met setup with +48.0 ps at SS and hold with +8.1 ps at FF in the flow's own timing,
with no router violation. The final whole sign-off on that layout (commit aa74eb3) read the same
drops, 1.76% on VDD and 1.62% on VSS, at 163.9 mW for the block and 143.1 mW in the SRAMs (record
*Sign-off*, section Final whole sign-off).

Not checked
-----------

Glitch power, since the activity comes from a run without cell delays. A drop with the SRAMs at
their stated power alone was not run.
