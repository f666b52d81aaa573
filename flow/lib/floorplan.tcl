# macros of one master whose instance name matches a pattern, ordered by the numbers in their names
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName]]} continue
        lappend found [list [name_numbers [$inst getName]] $inst]
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc name_numbers {name} {
    regsub {[./]u_macro$} $name {} name
    regexp -all -inline {[0-9]+} $name
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# offsets along a row of equal macros, a gap apart, their orientations taken in turn from orients
proc row_layout {memories width orients gap grid} {
    set layout {}
    set cursor 0.0
    foreach memory $memories {
        set x [snap_up $cursor $grid]
        lappend layout [list $memory $x [lindex $orients [expr {[llength $layout] % [llength $orients]}]]]
        set cursor [expr {$x + $width + $gap}]
    }
    return $layout
}

# x and y count from the core's lower left corner
proc place_in_core {inst x y orient} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[microns [$core xMin]] + $x}]
    set y [expr {[microns [$core yMin]] + $y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc soft_blockage_in_core {x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    set cx [microns [$core xMin]]
    set cy [microns [$core yMin]]
    create_blockage -region [list [expr {$cx + $x0}] [expr {$cy + $y0}] [expr {$cx + $x1}] [expr {$cy + $y1}]] -soft
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# the grid point nearest the middle of lower..upper where a span of this size fits
proc fit_span {lower upper size grid} {
    set start [snap_down [expr {($lower + $upper - $size) / 2}] $grid]
    if {$start < $lower} {
        set start [snap_up $lower $grid]
    }
    if {$start + $size > $upper + 1e-6} {
        error "a span of $size um does not fit between $lower and $upper um"
    }
    return $start
}

# mean x of the cells on a macro's own data nets: drivers of its inputs, loads of its outputs
proc logic_x {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set others [[$iterm getNet] getITerms]
        set blocks 0
        foreach other $others {
            if {[[[$other getInst] getMaster] isBlock]} {
                incr blocks
            }
        }
        if {$blocks > 1} continue
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
            set sum [expr {$sum + [lindex [$cell getLocation] 0]}]
            incr count
        }
    }
    expr {$count ? $sum / $count : ""}
}

# turn each macro so that its pin edge faces the cells of a trial placement, then clear that placement
proc face_logic {macros density} {
    global_placement -density $density
    foreach inst $macros {
        set x [logic_x $inst]
        if {$x eq ""} continue
        set box [$inst getBBox]
        set orient [expr {$x > ([$box xMin] + [$box xMax]) / 2.0 ? "MY" : "R0"}]
        if {$orient ne [$inst getOrient]} {
            lassign [$inst getLocation] x0 y0
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $x0 $y0
            $inst setPlacementStatus FIRM
            puts "floorplan: [$inst getName] turned to $orient toward its logic"
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus NONE
        }
    }
}
