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
set block [ord::get_db_block]

# SRAM clock pins stay off the tree while it is built
set macro_clocks [detach_macro_clocks clk]

# trunk: a root buffer at the clk pin, a tap over each of the north row, the south row and the east region
set east_x [expr {$core_margin + ($context_x + $context_row_width + $buffer_x) / 2}]
set middle_y [expr {$core_margin + $core_height / 2}]
proc trunk_region {x y} {
    expr {$x > $::east_x ? "east" : ($y > $::middle_y ? "north" : "south")}
}
set clk_box [lindex [[[$block findBTerm clk] getBPins] getBoxes] 0]
set root_x [microns [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]]
set trunk [buffer_loads [[[$block findBTerm clk] getNet] getITerms] $trunk_root_cell clk_root \
    [list $root_x [expr {$core_margin + $row_grid}]]]
set tap_nets {}
dict for {region pins} [loads_by_region $trunk trunk_region] {
    set pins [lmap iterm $pins { expr {[is_clock_gate $iterm] ? [continue] : $iterm} }]
    lappend tap_nets [buffer_loads $pins $trunk_tap_cell clk_tap_$region]
    puts "clock: tap $region, [llength $pins] registers around [pins_centre $pins]"
}
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
assign_ndr -ndr clock_trunk -net [$trunk getName]
set_net_routing -layers $trunk_layers [$trunk getName]

# the tree below the taps and the clock gates, and that of sys_clk
set gates [lmap iterm [$trunk getITerms] { expr {[is_clock_gate $iterm] ? $iterm : [continue]} }]
set tree_nets [concat [lmap net $tap_nets { $net getName }] \
    [lmap gate $gates { [[[$gate getInst] findITerm GCLK] getNet] getName }] \
    [[[$block findBTerm sys_clk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew -apply_ndr none

# The gates' own trees are as deep as the taps' are below them, so each gate hangs on its nearest tap;
# then the taps are evened out by buffers ahead of the early ones.
foreach gate $gates {
    $gate disconnect
    $gate connect [nearest_net $gate $tap_nets]
}
trim_taps $tap_nets $trim_cell $clock_tolerance clk slow

# SRAM clock pins early: a branch off each tap to a buffer of their own at each SRAM
set macro_regions {}
foreach pin $macro_clocks {
    dict lappend macro_regions [trunk_region {*}[iterm_centre $pin]] $pin
}
dict for {region pins} $macro_regions {
    set tap [lindex $tap_nets [lsearch -glob [lmap net $tap_nets { $net getName }] clk_tap_$region*]]
    foreach pin $pins {
        $pin connect $tap
    }
    buffer_loads $pins $macro_branch_cell clk_macro_$region
    foreach pin $pins {
        buffer_loads [list $pin] $macro_clock_cell clk_macro [beside_pin $pin $macro_halo]
    }
}
detailed_placement

# After the tree the port budgets count from the registers' mean arrival: read the constraints again.
set ::clock_tree_built 1
read_timing func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_stage cts_tree $macro_clocks

# repair at both corners, delay cells released for hold
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect
check_supplies {VDD VSS}
check_constraints

report_stage cts
report_clock_stage cts $macro_clocks
write_stage cts
