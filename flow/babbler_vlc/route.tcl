source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/extract.tcl
source flow/babbler_vlc/setup.tcl

read_corner_views
read_db $::env(STAGE_DIR)/groute.odb
set ::clock_tree_built 1
read_timing func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [[trunk_net] getName]

detailed_route -output_drc $::env(STAGE_DIR)/route.drc.rpt -droute_time_limit $route_time_limit
check_antennas -report_file $::env(STAGE_DIR)/route.antenna.rpt

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
puts "route: [check_wiring] wiring faults"

# The database and the DEF are written before extraction, which drops the router's patches.
write_stage routed $fill_cells
extract_layout $::env(STAGE_DIR)/routed.def "" -for_timing
report_stage routed extracted
