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

# the clock pins of a port's net by region: a dict of region name and iterms
proc sinks_by_region {port region_of} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set regions {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend regions [{*}$region_of [microns $x] [microns $y]] $iterm
    }
    return $regions
}

# mean place of iterms' instances, in microns
proc pins_centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [microns [expr {$sx / [llength $iterms]}]] [microns [expr {$sy / [llength $iterms]}]]
}

# the clock nets that a tree is still to be built below: taps, clock gates' outputs, other ports
proc gated_nets {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
            lappend found [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    return $found
}

# clock arrival at a pin, late, at one corner
proc clock_arrival {pin corner} {
    set text [with_output_to_variable [list report_arrival -scene $corner -digits 3 [get_pins $pin]]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}
