source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/babbler_vlc/setup.tcl

read_views
read_verilog $::env(NETLIST)
link_design $top
read_timing func

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# macros by role
set banks [find_macros $lane_master {bank}]
set header_memories [find_macros $header_master {hdr}]
set context_memories [find_macros $context_master {ctx}]
set buffer_memories [find_macros $context_master {sb}]
lassign [master_size $lane_master] bank_width bank_height
lassign [master_size $header_master] header_width header_height
lassign [master_size $context_master] context_width context_height
set lanes [expr {[llength $banks] / 2}]
if {[llength $header_memories] != 2 || [llength $buffer_memories] != 4 || [llength $context_memories] == 0} {
    error "expected 2 header macros, 4 slice-buffer macros and a context row"
}
puts "macros: [llength $banks] banks, [llength $header_memories] header, [llength $context_memories] context, [llength $buffer_memories] slice buffer"

# lane cells: each lane's two banks face each other across its channel
set north_lanes [expr {($lanes + 1) / 2}]
set lane_x {}
set cursor 0.0
for {set cell 0} {$cell < $north_lanes} {incr cell} {
    set west [snap_up $cursor $column_grid]
    set east [snap_up [expr {$west + $bank_width + $lane_channel}] $column_grid]
    lappend lane_x [list $west $east]
    set cursor [expr {$east + $bank_width + $macro_clearance}]
}
set row_width [expr {[lindex $lane_x end 1] + $bank_width}]

# middle band, west to east: ingress, header column, header unit, context row, packer, slice-buffer row, NAL writer
set header_column_height [expr {[snap_up [expr {$header_height + $macro_clearance}] $track_grid] + $header_height}]
set context_layout [row_layout $context_memories $context_width {R0} $macro_clearance $column_grid]
set context_row_width [expr {[lindex $context_layout end 1] + $context_width}]
set buffer_layout [row_layout $buffer_memories $context_width {MY R0} $macro_clearance $column_grid]
set buffer_row_width [expr {[lindex $buffer_layout end 1] + $context_width}]
set band_height [expr {max($header_column_height, $context_height) + 2 * $macro_clearance}]
set band_width [expr {$ingress_width + $header_width + 2 * $memory_channel + $context_row_width + $buffer_row_width + $writer_width}]

# outline: the 1.6:1 rectangle for the target utilization, grown where the macros need more
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height_by_area [expr {sqrt($core_area / $aspect_ratio)}]
set height_by_macros [expr {max(2 * $bank_height + $band_height, max($row_width, $band_width) / $aspect_ratio)}]
set outline_bound [expr {$height_by_area >= $height_by_macros ? "utilization" : "macros"}]
set core_height [snap_up [expr {max($height_by_area, $height_by_macros)}] $row_grid]
set core_width [snap_up [expr {$core_height * $aspect_ratio}] $column_grid]
set planned_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%, set by %s" \
    $core_width $core_height $cell_area $macro_area [expr {100 * $planned_utilization}] $outline_bound]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# bank rows against the north and south edges
set band_bottom $bank_height
set band_top [expr {$core_height - $bank_height}]
foreach bank $banks {
    lassign [name_numbers [$bank getName]] lane set
    set cell [expr {$lane % $north_lanes}]
    set y [expr {$lane < $north_lanes ? $band_top : 0.0}]
    if {$set == 0} {
        place_in_core $bank [lindex $lane_x $cell 0] $y MY
    } else {
        place_in_core $bank [lindex $lane_x $cell 1] $y R0
    }
}

# header memories beside the ingress, pins toward the header unit
set band_low [expr {$band_bottom + $macro_clearance}]
set band_high [expr {$band_top - $macro_clearance}]
set header_x [snap_up $ingress_width $column_grid]
set header_y [fit_span $band_low $band_high $header_column_height $track_grid]
foreach memory $header_memories {
    place_in_core $memory $header_x $header_y MY
    set header_y [snap_up [expr {$header_y + $header_height + $macro_clearance}] $track_grid]
}

# slice buffers in one row, each pair facing the packer's cells between them, the NAL writer between the
# row and the east edge
set middle_y [fit_span $band_low $band_high $context_height $track_grid]
set buffer_x [snap_down [expr {$core_width - $writer_width - $buffer_row_width}] $column_grid]
foreach entry $buffer_layout {
    lassign $entry memory x orient
    place_in_core $memory [expr {$buffer_x + $x}] $middle_y $orient
}

# context row facing the header unit west of it, midway between the header column and the slice buffers,
# with the packer east of it
set header_east [expr {$header_x + $header_width}]
set context_x [snap_down [expr {($header_east + $buffer_x - $context_row_width) / 2}] $column_grid]
if {$context_x - $header_east < $memory_channel || $buffer_x - $context_x - $context_row_width < $memory_channel} {
    error "the context row leaves less than $memory_channel um to the header unit or the packer"
}
foreach entry $context_layout {
    lassign $entry memory x orient
    place_in_core $memory [expr {$context_x + $x}] $middle_y $orient
}

# rows, taps and end caps; rows in gaps too narrow for a tap are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel mouths stay open for the bank buses and the middle rows
foreach cell_x $lane_x {
    lassign $cell_x west east
    set channel_x0 [expr {$west + $bank_width}]
    set gap_x1 [expr {$east + $bank_width + $macro_clearance}]
    soft_blockage_in_core $channel_x0 [expr {$band_top - $mouth_depth}] $east $band_top
    soft_blockage_in_core $channel_x0 $band_bottom $east [expr {$band_bottom + $mouth_depth}]
    if {$gap_x1 < $row_width} {
        set gap_x0 [expr {$east + $bank_width}]
        soft_blockage_in_core $gap_x0 [expr {$band_top - $mouth_depth}] $gap_x1 $band_top
        soft_blockage_in_core $gap_x0 $band_bottom $gap_x1 [expr {$band_bottom + $mouth_depth}]
    }
}
set middle_row [concat [lmap entry $context_layout { expr {$context_x + [lindex $entry 1]} }] \
    [lmap entry $buffer_layout { expr {$buffer_x + [lindex $entry 1]} }]]
foreach west [lrange $middle_row 0 end-1] east [lrange $middle_row 1 end] {
    set channel_x0 [expr {$west + $context_width}]
    soft_blockage_in_core $channel_x0 [expr {$middle_y - $mouth_depth}] $east $middle_y
    soft_blockage_in_core $channel_x0 [expr {$middle_y + $context_height}] $east \
        [expr {$middle_y + $context_height + $mouth_depth}]
}

# pins
source flow/babbler_vlc/pins.tcl

# The header and context memories serve several units, so a trial placement decides which way each
# one faces. The banks face their channels and the slice buffers the packer.
face_logic [concat $header_memories $context_memories] $place_density

# power grid
source flow/babbler_vlc/pdn.tcl

# scan flops replace the plain ones before placement
replace_scan_flops $plain_flop $scan_flop [lindex [port_names {^scan_en$}] 0]
global_connect

set plan [open $::env(STAGE_DIR)/floorplan.plan w]
foreach name {cell_area macro_area core_width core_height planned_utilization outline_bound height_by_area height_by_macros
              lanes north_lanes band_bottom band_top buffer_x middle_y buffer_row_width context_x context_row_width} {
    puts $plan [list set $name [set $name]]
}
close $plan
write_stage floorplan
