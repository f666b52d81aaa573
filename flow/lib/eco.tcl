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

# limits counted with the given ports free of case analysis, which the mode's SDC then sets again
proc limit_misses_free {misses ports sdc} {
    unset_case_analysis [get_ports $ports]
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    dict set misses fanout [sta::max_fanout_violation_count]
    set_mode_cases $sdc
    return $misses
}

proc set_mode_cases {sdc} {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[string match set_case_analysis* $line]} {
            uplevel #0 $line
        }
    }
    close $file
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

# places of the cells that an ECO must not move, one Tcl list a line: name, x and y in database units,
# orientation
proc write_places {path cells} {
    set file [open $path w]
    dict for {name value} $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        puts $file [list $name {*}[$inst getLocation] [$inst getOrient]]
    }
    close $file
}

proc read_places {path} {
    set places {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 4} {
            error "places: bad line in $path: $line"
        }
        dict set places [lindex $line 0] [lrange $line 1 3]
    }
    close $file
    if {![dict size $places]} {
        error "places: $path holds no cell"
    }
    return $places
}

# kept cells whose new master overlaps another kept cell or leaves the core; returns their names
proc grown_without_room {places before} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grown {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        lappend grown $inst
    }
    if {![llength $grown]} {
        return {}
    }
    set rows {}
    set blocks {}
    foreach inst [$block getInsts] {
        if {![dict exists $places [$inst getName]]} continue
        set box [$inst getBBox]
        set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $span
        } else {
            dict lappend rows [$box yMin] $span
        }
    }
    set crowded {}
    foreach inst $grown {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set clash [expr {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]}]
        foreach span [concat [dict get $rows $y0] $blocks] {
            lassign $span other_x0 other_y0 other_x1 other_y1 other
            if {$other eq $inst || $other_y0 >= $y1 || $y0 >= $other_y1} continue
            if {$other_x0 < $x1 && $x0 < $other_x1} {
                set clash 1
            }
        }
        if {$clash} {
            lappend crowded [$inst getName]
        }
    }
    return $crowded
}

# kept cells that the repair moved go back to their places; returns their count
proc restore_places {places} {
    set block [ord::get_db_block]
    set count 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $place x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr count
        }
    }
    return $count
}

# kept cells that are missing or no longer at their places, as lines
proc misplaced {places} {
    set block [ord::get_db_block]
    set lines {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend lines "$name missing"
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend lines "$name at [$inst getLocation] [$inst getOrient], kept at $place"
        }
    }
    return $lines
}

# limits first, then setup, then hold; setup_options go to the setup repair
proc repair_misses {misses hold_floor setup_options} {
    if {[dict get $misses slew] || [dict get $misses capacitance] || [dict get $misses fanout]} {
        repair_design
    }
    if {[dict get $misses setup] || [lsearch -exact $setup_options -setup_margin] >= 0} {
        repair_timing -setup {*}$setup_options
    }
    if {[dict get $misses hold]} {
        repair_timing -hold -hold_margin [expr {max($::hold_margin, $hold_floor)}] -hold_missed_only \
            -max_buffer_percent $::hold_buffer_percent
    }
}

# A copy of a driver takes the half of its loads that lies to the right and is placed at their centre;
# returns the copy, or nothing for a driver of a port, of several outputs or of fewer than four loads.
proc split_loads {inst} {
    set block [ord::get_db_block]
    set outputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $outputs] != 1} {
        return ""
    }
    set output [lindex $outputs 0]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [iterm_centre $iterm] 0] $iterm]
        }
    }
    if {[llength $loads] < 4 || [llength [$net getBTerms]]} {
        return ""
    }
    set moved [lmap load [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end] {
        lindex $load 1
    }]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
    }
    set units [$block getDbUnitsPerMicron]
    lassign [pins_centre $moved] x y
    $copy setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $copy setPlacementStatus PLACED
    return $copy
}
