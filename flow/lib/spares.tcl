# registers of the block by unit, the top-level instance their name starts with
proc registers_by_unit {flop_prefix} {
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $flop_prefix* [[$inst getMaster] getName]]} continue
        if {[regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
            dict lappend units $unit $inst
        }
    }
    return $units
}

# groups for each unit in proportion to its registers, at least one each, by largest remainder
proc share_groups {units total} {
    set registers 0
    dict for {unit flops} $units {
        incr registers [llength $flops]
    }
    set counts {}
    set remainders {}
    dict for {unit flops} $units {
        set quota [expr {double($total) * [llength $flops] / $registers}]
        dict set counts $unit [expr {max(1, int($quota))}]
        lappend remainders [list $unit [expr {$quota - int($quota)}]]
    }
    set given [tcl::mathop::+ {*}[dict values $counts]]
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $total} break
        dict incr counts [lindex $entry 0]
        incr given
    }
    return $counts
}

# the register nearest the mean place of each of count parts of a unit, taken in serpentine order
proc group_anchors {flops count} {
    set ordered [order_by_location $flops [expr {max(1, int(sqrt($count)))}]]
    set anchors {}
    foreach part [split_chains $ordered $count] {
        set sx 0.0
        set sy 0.0
        foreach inst $part {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $part]}]
        set cy [expr {$sy / [llength $part]}]
        set best ""
        foreach inst $part {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        lappend anchors [lrange $best 1 2]
    }
    return $anchors
}

# One group: the mix in a row at the anchor, detailed placement to legalize it. NAND inputs hang on the
# high tie and all others on the low one, so that each group keeps both constants on a net for the ECO.
proc place_spare_group {prefix anchor mix tie_low tie_high clock_net} {
    set block [ord::get_db_block]
    set cells [list tielo $tie_low tiehi $tie_high]
    foreach {master count} $mix {
        set role [string tolower [lindex [split $master _] 0]]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells ${role}_$index $master
        }
    }

    set width 0
    foreach {name master} $cells {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    lassign $anchor x y
    set x [expr {$x - $width / 2}]

    set insts {}
    foreach {name master} $cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        dict set insts $name $inst
    }
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [[dict get $insts tielo] findITerm L] connect $low
    [[dict get $insts tiehi] findITerm H] connect $high

    set gates {}
    dict for {name inst} $insts {
        if {[string match tie* $name]} {
            lappend gates $inst
            continue
        }
        set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
        if {!$sequential} {
            lappend gates $inst
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$sequential && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[string match nand* $name]} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }
    return $gates
}

# spare groups over every unit, about share of the standard cells; flops stay free of dont_touch, which
# would stop the tree builder from hanging their clock pins on it
proc insert_spares {share mix tie_low tie_high clock_port flop_prefix} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            incr cells
        }
    }
    set group_size [tcl::mathop::+ {*}[dict values $mix]]
    set units [registers_by_unit $flop_prefix]
    set total [expr {max([dict size $units], round($share * $cells / $group_size))}]
    set counts [share_groups $units $total]
    set clock_net [[$block findBTerm $clock_port] getNet]

    set gates {}
    set placed 0
    foreach unit [lsort -dictionary [dict keys $units]] {
        regsub -all {[^A-Za-z0-9]+} $unit _ tag
        set tag [string trimright $tag _]
        set group 0
        foreach anchor [group_anchors [dict get $units $unit] [dict get $counts $unit]] {
            lappend gates {*}[place_spare_group spare_${tag}_g$group $anchor $mix $tie_low $tie_high $clock_net]
            incr group
        }
        puts "spares: $unit, $group groups over [llength [dict get $units $unit]] registers"
        incr placed $group
    }
    set_dont_touch [get_cells [lmap inst $gates { $inst getName }]]
    puts "spares: $placed groups of $group_size cells, [expr {$placed * $group_size}] spares for $cells standard cells"
}
