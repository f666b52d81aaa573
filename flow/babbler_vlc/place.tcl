source flow/lib/load.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/babbler_vlc/setup.tcl

read_views
read_db $::env(STAGE_DIR)/floorplan.odb
read_timing func
set_dont_use $::env(DONT_USE_LIST)
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement gives the flops the places that the chains follow
global_placement -density $place_density
stitch_scan_chains $scan_flop [list [list clk $core_chains 0] [list sys_clk $register_chains $core_chains]] \
    BUFx2_ASAP7_75t_R {sync_stage1}
global_connect

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement
global_connect
check_supplies {VDD VSS}
check_constraints

report_stage placed
write_stage placed
