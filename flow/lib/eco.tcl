# setup and hold ends under their floor at either corner, and limit violations; a dict of counts and slacks
proc timing_misses {hold_floor} {
    set misses {}
    dict set misses setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1]]
    dict set misses hold [llength [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 \
        -endpoint_path_count 1]]
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    dict set misses fanout [sta::max_fanout_violation_count]
    foreach corner {slow fast} {
        dict set misses setup_$corner [format %.1f [sta::worst_slack -max -scene $corner]]
        dict set misses hold_$corner [format %.1f [sta::worst_slack -min -scene $corner]]
    }
    return $misses
}

proc has_misses {misses hold_floor} {
    dict with misses {
        expr {$setup + $hold + $slew + $capacitance + $fanout > 0 || min($setup_slow, $setup_fast) < 0
            || min($hold_slow, $hold_fast) < $hold_floor}
    }
}

proc format_misses {misses} {
    dict with misses {
        format "setup %d ends (worst %s ps slow, %s ps fast), hold %d ends (worst %s ps slow, %s ps fast),\
            slew %d, capacitance %d, fanout %d" $setup $setup_slow $setup_fast $hold $hold_slow $hold_fast \
            $slew $capacitance $fanout
    }
}

# every cell but fillers: name, master and place
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

# every net by its pins, each pin with its cell's master and place
proc net_snapshot {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_snapshot] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed [[ord::get_db_block] findNet $name]
        }
    }
    return $changed
}

# cells of the same master in the same place as before are locked; returns them
proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# added, removed, resized and moved cells, counted and listed
proc write_cell_changes {file before} {
    set after [cell_snapshot]
    set lines {}
    set counts {added 0 removed 0 resized 0 moved 0}
    dict for {name value} $after {
        if {[string match FILLER* [lindex $value 0]]} continue
        if {![dict exists $before $name]} {
            dict incr counts added
            lappend lines "added $name [lindex $value 0]"
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $value 0]} {
            dict incr counts resized
            lappend lines "resized $name [lindex [dict get $before $name] 0] -> [lindex $value 0]"
        } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $value 1 2]} {
            dict incr counts moved
            lappend lines "moved $name"
        }
    }
    dict for {name value} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
            lappend lines "removed $name [lindex $value 0]"
        }
    }
    puts $file "cells: [dict get $counts added] added, [dict get $counts removed] removed,\
        [dict get $counts resized] resized, [dict get $counts moved] moved"
    foreach line $lines {
        puts $file "  $line"
    }
}
