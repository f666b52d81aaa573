# clk_period and sys_clk_period come from the mode file that sources this one, and so does
# core_period, the functional core period that bounds the crossings, where it is not 979.2 MHz's
if {![info exists core_period]} {
    set core_period 1021
}

# The neighbours' budgets stay as they are at 979.2 MHz when a faster grade shortens the period, so
# the scan and reset pins take theirs from this period.
set budget_period 1021

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock
create_clock -name sys_clk -period $sys_clk_period [get_ports sys_clk]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has one typical view only, so its delays take 10% either way and its setup
# checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# drive and load at the boundary; a mode file may name no driver (port_driver empty)
if {![info exists port_driver]} {
    set port_driver BUFx4_ASAP7_75t_R
}
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival sys_clk]

# quantizer stream, west edge
set quantizer_inputs [get_ports {q_valid q_header q_data* q_redo_ready}]
set quantizer_outputs [get_ports {q_ready q_redo_valid q_redo_replay q_redo_stream* q_redo_slice_mb* q_redo_mb*}]
set_input_delay {*}$core_outside -max 410 $quantizer_inputs
set_input_delay {*}$core_outside -min 0 $quantizer_inputs
set_output_delay {*}$core_outside -max 510 $quantizer_outputs
set_output_delay {*}$core_outside -min 0 $quantizer_outputs

# stream to the packet DMA, east edge
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tdest*}]
set_input_delay {*}$core_outside -max 410 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 510 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# register port, south edge
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register_outside -max 2250 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2250 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan chains, a quarter of the chain clock's period each way, and never less than a quarter of the
# budget period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {max($clk_period, $budget_period) / 4}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max [expr {$sys_clk_period / 4}] [get_ports {scan_in[16]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_outside -max [expr {$sys_clk_period / 4}] [get_ports {scan_out[16]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[16]}]

# Both resets are asynchronous at their pins. In functional mode each reaches only its reset
# synchronizer, and that path is bounded by one core period whatever the clock tree adds. In test
# mode each acts directly on every register of its domain and is timed as an input of that domain.
# Either way the pin is given a fifth of the budget period after the clock edge.
set reset_input_delay [expr {round($budget_period / 5.0)}]
set reset_first_stages [get_cells {u_rst_sync.u_sync.sync_stage1* u_sys_rst_sync.u_sync.sync_stage1*}]
set_input_delay {*}$core_outside -max $reset_input_delay [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$register_outside -max $reset_input_delay [get_ports sys_rst_n]
set_input_delay {*}$register_outside -min 0 [get_ports sys_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n sys_rst_n}] -to $reset_first_stages

# clk and sys_clk are asynchronous. Every crossing lands on a two-flop synchronizer or on data held
# stable behind one, so it is bounded by one core period to keep the bits of a word within a cycle
# of each other, and takes no hold check.
if {![info exists test_clock_shared]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sys_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks sys_clk]
    set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks clk]
}
