source flow/lib/load.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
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

# Spare cells for metal-only ECOs, where a configuration asks for them. They go in after the last global
# placement, which would otherwise pull each group apart, and detailed placement legalizes them.
if {[info exists spare_share]} {
    insert_spares $spare_share $spare_mix {*}$spare_ties clk $scan_flop
    global_connect
}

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
