source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/extract.tcl
source flow/babbler_vlc/setup.tcl

# One mode a session: the timer keeps a single set of constraints reliably, so the stage runs once a
# mode, func on the routed database, then shift and capture, each on what the pass before wrote.
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set dir $::env(STAGE_DIR)
# an end whose hold the flow reads below the floor is a miss; a configuration may raise it (eco_hold_floor)
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR)
                      : ([info exists eco_hold_floor] ? $eco_hold_floor : 0.0)}]
set keep_places [expr {[info exists ::env(ECO_KEEP_PLACES)] ? $::env(ECO_KEEP_PLACES) : ""}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]

read_corner_views
read_db $dir/$from.odb
set ::clock_tree_built 1

# The port budgets count from a register that the constraints pick at the mean clock arrival as
# they are read. Sign-off reads its parasitics first, so a configuration may do the same
# (parasitics_first), which put the flow's hold at a q_data input 1.6 ps nearer sign-off's.
set parasitics_first [expr {[info exists parasitics_first] && $parasitics_first}]
if {$parasitics_first} {
    extract_layout $dir/$from.def $dir/$to.before.spef
    read_spef -corner slow $dir/$to.before.spef
    read_spef -corner fast $dir/$to.before.spef
}
read_timing $mode
if {$mode eq "capture"} {
    set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks sys_clk] -to [get_clocks clk]
    set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks clk] -to [get_clocks sys_clk]
}
set_dont_use $::env(DONT_USE_LIST)
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [[trunk_net] getName]

# extracted parasitics of the layout at both corners, read again after the constraints' loads
if {!$parasitics_first} {
    extract_layout $dir/$from.def $dir/$to.before.spef
}
read_spef -corner slow $dir/$to.before.spef
read_spef -corner fast $dir/$to.before.spef

set before [timing_misses $hold_floor]

# Sign-off's timer gives slews on nets that case analysis holds constant, such as the scan enable
# tree, where the router's timer gives none. Where the settings list such ports, the limits are
# counted and repaired with them free.
set free_ports [expr {[info exists electrical_free_ports] ? $electrical_free_ports : {}}]
set mode_sdc constraints/$mode.sdc
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    set mode_sdc $::env(SDC_DIR)/$mode.sdc
}
if {[llength $free_ports]} {
    set before [limit_misses_free $before $free_ports $mode_sdc]
}

set record [open $dir/$to.changes w]
puts $record "mode $mode, from $from"
puts $record "before: [format_misses $before]"

if {![has_misses $before $hold_floor]
        && min([dict get $before setup_slow], [dict get $before setup_fast]) >= $setup_margin} {
    puts $record "nothing to repair; $to is $from unchanged"
    close $record
    foreach suffix {odb def v} {
        file copy -force $dir/$from.$suffix $dir/$to.$suffix
    }
    file rename -force $dir/$to.before.spef $dir/$to.spef
    puts "eco $mode: nothing to repair"
    exit
}

# repair at the cause: limits first, then setup, then hold, with the cells' places held
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
remove_fillers
global_route -start_incremental
if {$keep_places eq ""} {
    if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
        if {[llength $free_ports]} {
            unset_case_analysis [get_ports $free_ports]
        }
        repair_design
        if {[llength $free_ports]} {
            set_mode_cases $mode_sdc
        }
    }
    if {[dict get $before setup]} {
        repair_timing -setup
    }
    if {[dict get $before hold]} {
        repair_timing -hold -hold_margin [expr {max($hold_margin, $hold_floor)}] -hold_missed_only \
            -max_buffer_percent $hold_buffer_percent
    }
} else {
    # Cells of the kept layout stay where they are. The repair removes and rebuilds no cell, a kept
    # cell that sizing moved goes back, and one whose larger master then overlaps a neighbour goes
    # back to its own master, a buffer or inverter with a new copy of itself that takes half its
    # loads. A copy of a gate would load its inputs, which here is a register's weak output. A second
    # round sizes only the new cells, then swaps thresholds (which keep the width) and buffers.
    set block [ord::get_db_block]
    set places [read_places $keep_places]
    set kept [lmap name [dict keys $places] {
        set inst [$block findInst $name]
        expr {$inst eq "NULL" ? [continue] : $inst}
    }]
    set in_place {}
    if {$setup_margin > 0} {
        lappend in_place -setup_margin $setup_margin
    }
    repair_misses $before $hold_floor [concat $in_place -sequence vt_swap,sizeup,swap,buffer,clone]
    set restored [restore_places $places]
    set crowded [grown_without_room $places $cells_before]
    set copies {}
    foreach name $crowded {
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
        $inst setLocation {*}[lrange [dict get $places $name] 0 1]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set copy [split_loads $inst]
        if {$copy ne ""} {
            lappend copies [$copy getName]
        }
    }
    set again [timing_misses $hold_floor]
    puts "eco $mode: $restored kept cells back to their places, [llength $crowded] back to their own masters\
        for want of room ($crowded), [llength $copies] copies, [format_misses $again]"
    if {[llength $crowded] && ([has_misses $again $hold_floor]
            || min([dict get $again setup_slow], [dict get $again setup_fast]) < $setup_margin)} {
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        repair_misses $again $hold_floor [concat $in_place -sequence sizeup,buffer,clone]
        foreach inst $kept {
            $inst setDoNotTouch 0
        }
        incr restored [restore_places $places]
        set again [timing_misses $hold_floor]
        puts "eco $mode: new cells sized again, [format_misses $again]"
        repair_misses $again $hold_floor [concat $in_place -sequence vt_swap,buffer,clone,swap]
        incr restored [restore_places $places]
        if {[llength [grown_without_room $places $cells_before]]} {
            error "eco $mode: the second round grew kept cells without room"
        }
    }
}

# Only new cells and resized ones outside the kept layout move: the others are locked while the
# legalizer runs.
set locked [lock_unchanged $cells_before]
if {$keep_places ne ""} {
    foreach inst $kept {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
if {$keep_places ne ""} {
    set moved [misplaced $places]
    if {[llength $moved]} {
        error "eco $mode: [llength $moved] kept cells left their places: [lrange $moved 0 9]"
    }
}

# the wires of every net whose pins changed or moved are routed again
set changed_nets [changed_nets $nets_before]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $dir/$to.congestion.rpt
detailed_route -output_drc $dir/$to.drc.rpt -droute_time_limit $route_time_limit
check_antennas -report_file $dir/$to.antenna.rpt
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
set wiring [check_wiring]
puts "eco $mode: $wiring wiring faults"

write_stage $to $fill_cells
extract_layout $dir/$to.def $dir/$to.spef
read_spef -corner slow $dir/$to.spef
read_spef -corner fast $dir/$to.spef
set after [timing_misses $hold_floor]
if {[llength $free_ports]} {
    set after [limit_misses_free $after $free_ports $mode_sdc]
}

write_cell_changes $record $cells_before
if {$keep_places ne ""} {
    puts $record "kept cells at their places: [dict size $places], moved back: $restored,\
        set back to their own masters for want of room: [llength $crowded],\
        copies that share their loads: [llength $copies]"
}
puts $record "nets routed again: [llength $changed_nets]"
puts $record "wiring faults: $wiring"
puts $record "after: [format_misses $after]"
close $record
report_stage $to extracted
puts "eco $mode: [exec cat $dir/$to.changes]"
if {[has_misses $after $hold_floor]} {
    error "eco $mode: misses left after repair: [format_misses $after]"
}
