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

# Placement leaves the first buffer of these inputs up to 100 um from the pin, and that wire shows in the
# abstract's input models as a transition that the models do not carry. The buffer goes to its pin.
set pinned_buffers {}
if {[info exists pinned_port_buffers]} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        if {![regexp $pinned_port_buffers [$bterm getName]]} continue
        set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "input [$bterm getName] does not drive one buffer"
        }
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        lappend pinned_buffers $buffer
    }
}

# SRAM clock pins stay off the tree while it is built
set macro_clocks [detach_macro_clocks clk]
if {[info exists sram_gate_cell]} {
    if {[llength $macro_clocks]} {
        error "[llength $macro_clocks] SRAM clock pins have no gate of their own"
    }
    set macro_clocks [detach_macro_gates clk]
}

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
    set branch_pins {}
    foreach pin $pins {
        set gate [driving_gate $pin]
        if {$gate eq ""} {
            lappend branch_pins $pin
            continue
        }

        # the SRAM's own gate takes the place of its buffer, at that buffer's strength
        set master [[ord::get_db] findMaster $sram_gate_cell]
        $gate swapMaster $master
        lassign [beside_pin $pin $macro_halo] x y
        set units [$block getDbUnitsPerMicron]
        $gate setLocation [expr {round($x * $units - [$master getWidth] / 2)}] \
            [expr {round($y * $units - [$master getHeight] / 2)}]
        $gate setPlacementStatus PLACED
        lappend branch_pins [$gate findITerm CLK]
    }
    foreach pin $branch_pins {
        $pin connect $tap
    }
    buffer_loads $branch_pins $macro_branch_cell clk_macro_$region
    foreach pin $branch_pins {
        if {![is_clock_gate $pin]} {
            buffer_loads [list $pin] $macro_clock_cell clk_macro [beside_pin $pin $macro_halo]
        }
    }
}
detailed_placement
foreach buffer $pinned_buffers {
    $buffer setPlacementStatus FIRM
}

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
