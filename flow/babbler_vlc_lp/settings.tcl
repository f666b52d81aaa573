# clock tree
# Each SRAM has a clock gate of its own in its wrapper. The gate takes the place of the buffer that
# release 1.0.1 puts beside the SRAM's clock pin, at a size that drives the pin's 25 fF about as fast.
set sram_gate_cell ICGx8DC_ASAP7_75t_L

# scan inputs: the first buffer sits at the pin
set pinned_port_buffers {^scan_in\[}

# placement
# Spare cells for metal-only ECOs, about 1% of the standard cells in groups of ten over every unit's
# registers. NAND2 and NOR2 make any logic, inverters give polarity and selects, a buffer drives a long
# wire or adds hold delay, AO22 serves as the 2:1 multiplexer that the library lacks, and the plain
# flops add state. The flops sit on clk like every register, with D tied low, so the timer sees a
# clocked register with a constant input and no path to time.
set spare_share 0.01
set spare_mix {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 2}
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
