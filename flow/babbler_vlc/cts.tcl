source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/babbler_vlc/setup.tcl
source $::env(STAGE_DIR)/floorplan.plan

read_corner_views
read_db $::env(STAGE_DIR)/placed.odb
read_timing func
set_dont_use $::env(DONT_USE_LIST)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins stay off the tree while it is built
set macro_clocks [detach_macro_clocks clk]

# trunk: a root buffer at the clk pin and a tap over each of the north row, the south row and the east region
set east_x [expr {$core_margin + ($context_x + $context_row_width + $buffer_x) / 2}]
set middle_y [expr {$core_margin + $core_height / 2}]
proc trunk_region {x y} {
    expr {$x > $::east_x ? "east" : ($y > $::middle_y ? "north" : "south")}
}
set regions [sinks_by_region clk trunk_region]
lassign [[[[ord::get_db_block] findBTerm clk] getBPins] getBoxes] pin_box
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [insert_buffer -net clk -buffer_cell $trunk_root_cell -location [list $root_x [expr {$core_margin + $row_grid}]] \
    -buffer_name clk_root -net_name clk_trunk]
set tap_nets {}
dict for {region pins} $regions {
    set tap [insert_buffer -load_pins [lmap iterm $pins { sta::db_to_sta_pin $iterm }] -buffer_cell $trunk_tap_cell -location [pins_centre $pins] \
        -buffer_name clk_tap_$region -net_name clk_tap_$region]
    lappend tap_nets [[[sta::sta_to_db_inst $tap] findITerm Y] getNet]
    puts "clock: tap $region, [llength $pins] sinks at [pins_centre $pins]"
}
set trunk_nets [list clk [[[sta::sta_to_db_inst $root] findITerm Y] getNet]]
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [$net getName]
}
set tree_nets [concat [lmap net $tap_nets { $net getName }] [gated_nets [lmap net $tap_nets { $net getName }]] \
    [[[[ord::get_db_block] findBTerm sys_clk] getNet] getName]]

clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew -apply_ndr none

report_clock_latency
report_clock_skew
