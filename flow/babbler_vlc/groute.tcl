source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/babbler_vlc/setup.tcl

read_corner_views
read_db $::env(STAGE_DIR)/cts.odb
set ::clock_tree_built 1
read_timing func
set_dont_use $::env(DONT_USE_LIST)
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [[trunk_net] getName]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global route; an overflow stops the stage
global_route -congestion_report_file $::env(STAGE_DIR)/groute.congestion.rpt
estimate_parasitics -global_routing
report_stage groute_before global_routing

# repair on the global routes at both corners
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/groute.congestion.rpt
check_placement
global_connect
check_constraints

# The kit has no antenna rules and no diode cell; the check stays so that a rule added later shows.
check_antennas -report_file $::env(STAGE_DIR)/groute.antenna.rpt

report_stage groute global_routing
if {[sta::worst_slack -max] < $route_setup_floor} {
    error "setup slack [sta::worst_slack -max] ps at global route, under $route_setup_floor ps: not routing in detail"
}
write_stage groute
