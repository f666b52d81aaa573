# take the SRAM clock pins off a clock net; returns their iterms
proc detach_macro_clocks {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    return $pins
}

# take off a clock net the gates that each clock one SRAM alone; returns the SRAM clock pins behind them
proc detach_macro_gates {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![is_clock_gate $iterm]} continue
        set loads [lmap load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            expr {[$load isOutputSignal] ? [continue] : $load}
        }]
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            $iterm disconnect
            lappend pins [lindex $loads 0]
        }
    }
    return $pins
}

# the gate that drives a clock pin, or empty
proc driving_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [is_clock_gate $driver]} {
            return [$driver getInst]
        }
    }
    return ""
}

# the loads of a net by region: a dict of region name and iterms
proc loads_by_region {net region_of} {
    set regions {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_centre $iterm] x y
        dict lappend regions [{*}$region_of $x $y] $iterm
    }
    return $regions
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {iterm} {
    string match ICG* [[[$iterm getInst] getMaster] getName]
}

# mean place of iterms, in microns
proc pins_centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# a buffer in front of the given loads of one net, at their centre or beside the one load; returns its output net
proc buffer_loads {iterms cell name {location ""}} {
    if {$location eq ""} {
        set location [pins_centre $iterms]
    }
    set buffer [insert_buffer -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name $name]
    [[sta::sta_to_db_inst $buffer] findITerm Y] getNet
}

# a place just outside a macro, level with its pin
proc beside_pin {iterm halo} {
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    lassign [iterm_centre $iterm] x y
    if {[$box xMin] - [$inst_box xMin] < [$inst_box xMax] - [$box xMax]} {
        list [expr {[microns [$inst_box xMin]] - $halo}] $y
    } else {
        list [expr {[microns [$inst_box xMax]] + $halo}] $y
    }
}

# the output net of the driver nearest a pin, among the given nets
proc nearest_net {iterm nets} {
    lassign [iterm_centre $iterm] x y
    set best ""
    foreach net $nets {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [iterm_centre $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    lindex $best 1
}

# late rising clock arrival at a pin at one corner, empty where the clock does not reach it
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return $late
    }
    return ""
}

# late arrivals at the registers of a clock, macros aside
proc register_arrivals {clock corner} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}

# least, median and most arrival at the registers, and least and most at the given macro pins
proc clock_spread {clock corner macro_pins} {
    set times [lsort -real [register_arrivals $clock $corner]]
    set macros [lsort -real [lmap pin $macro_pins { clock_arrival [sta::db_to_sta_pin $pin] $clock $corner }]]
    list [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] [lindex $times end] \
        [lindex $macros 0] [lindex $macros end]
}

# register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc median_of {iterms clock corner} {
    set times [lsort -real [lmap iterm $iterms { clock_arrival [sta::db_to_sta_pin $iterm] $clock $corner }]]
    lindex $times [expr {[llength $times] / 2}]
}

# a buffer ahead of each tap whose registers come early, until the taps' medians lie within a tolerance
# of the latest one at the start
proc trim_taps {taps cell tolerance clock corner} {
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set medians [lmap tap $taps { median_of [registers_below $tap] $clock $corner }]
        if {$round == 0} {
            set latest [tcl::mathfunc::max {*}$medians]
        }
        set trimmed 0
        foreach tap $taps median $medians {
            if {$latest - $median <= $tolerance} continue
            set driver [lindex [lmap iterm [$tap getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            set input [[$driver getInst] findITerm A]
            buffer_loads [list $input] $cell clk_trim [iterm_centre $input]
            incr trimmed
        }
        puts "clock: tap medians [lmap m $medians { format %.1f $m }] ps, $trimmed trimmed"
        if {!$trimmed} break
    }
}

# the trunk: the net that the root buffer drives
proc trunk_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_root* [$inst getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "no clock root buffer"
}
