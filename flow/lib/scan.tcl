# swap every plain flop for the scan flop of the same drive, keeping its name, place and nets
proc replace_scan_flops {plain scan enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp "^${plain}(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$" [[$inst getMaster] getName] -> variant]} {
            lappend flops [list $inst $variant]
        }
    }
    foreach entry $flops {
        lassign $entry inst variant
        set master [[ord::get_db] findMaster $scan$variant]
        if {$master eq "NULL"} {
            error "no scan flop $scan$variant for [$inst getName]"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
    }
    puts "scan: [llength $flops] flops replaced by $scan"
}

# the clock port behind a net, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# serpentine order over bands of the flops' bounding box, cut into equal chains
proc order_by_location {flops bands} {
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set y_min [tcl::mathfunc::min {*}$ys]
    set band_height [expr {max(1, ([tcl::mathfunc::max {*}$ys] - $y_min + 1) / double($bands))}]
    set keyed {}
    foreach inst $flops x $xs y $ys {
        set band [expr {int(($y - $y_min) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

proc split_chains {flops count} {
    set chains {}
    set total [llength $flops]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        lappend chains [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A scan output takes a buffer of its own, so that the port's load stays off the functional net.
proc drive_scan_output {port from_net buffer_master} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unused $driver
        }
    }
    regsub -all {[^A-Za-z0-9_]} $port _ suffix
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$suffix]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
}

proc remove_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                remove_if_unused [$iterm getInst]
            }
        }
    }
}

# chains is a list of {clock_port chain_count first_chain}; a chain never ends on a synchronizer's first stage
proc stitch_scan_chains {scan chains buffer_master first_stage_pattern} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match $scan* [[$inst getMaster] getName]]} continue
        dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
    foreach entry $chains {
        lassign $entry clock count first
        if {![dict exists $domains $clock]} {
            error "scan: no flops on $clock"
        }
        set ordered [order_by_location [dict get $domains $clock] [expr {max($count, 4)}]]
        set chain $first
        foreach flops [split_chains $ordered $count] {
            set last [expr {[llength $flops] - 1}]
            for {set tail $last} {$tail >= 0 && [regexp $first_stage_pattern [[lindex $flops $tail] getName]]} {incr tail -1} {}
            if {$tail < 0} {
                error "scan: chain $chain holds synchronizer stages only"
            }
            if {$tail != $last} {
                set flop [lindex $flops $tail]
                set flops [linsert [lreplace $flops $tail $tail] end $flop]
            }
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach flop $flops {
                [$flop findITerm SI] connect $net
                set net [output_net $flop QN]
            }
            drive_scan_output "scan_out\[$chain\]" $net $buffer_master
            puts "scan: chain $chain on $clock, [llength $flops] flops"
            incr chain
        }
        dict unset domains $clock
    }
    if {[dict size $domains]} {
        error "scan: flops left off every chain on [dict keys $domains]"
    }
}
