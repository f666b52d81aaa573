source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/scan.tcl
source flow/babbler_vlc/setup.tcl

set dir $::env(STAGE_DIR)
set step $::env(NONREF_STEP)
read_corner_views

# timing of a layout in one mode on its own SPEF, as the ECO passes count it
if {$step eq "timing"} {
    set mode $::env(NONREF_MODE)
    read_db $::env(NONREF_DB).odb
    set ::clock_tree_built 1
    read_timing $mode
    if {$mode eq "capture"} {
        set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks sys_clk] -to [get_clocks clk]
        set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks clk] -to [get_clocks sys_clk]
    }
    read_spef -corner slow $::env(NONREF_DB).spef
    read_spef -corner fast $::env(NONREF_DB).spef
    set file [open $::env(NONREF_RECORD) w]
    set note [expr {$mode eq "capture" ? " (crossing hold uncertainty $crossing_hold_uncertainty ps)" : ""}]
    puts $file "$mode$note: [format_misses [timing_misses 0.0]]"
    close $file
    exit
}

# the patch: registers, nets and cells, then pins connected to their nets
proc patch_object {kind name} {
    set found [[ord::get_db_block] find$kind $name]
    if {$found eq "NULL"} {
        error "patch: no [string tolower $kind] $name"
    }
    return $found
}

proc find_master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "patch: no master $name"
    }
    return $found
}

# the nearest scan flop on a clock to a point, among those whose scan output leads to another flop
proc scan_neighbour {x y clock} {
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[regexp {sync_stage} [$inst getName]]} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        # the patch's own flop, placed at this point, has no clock net yet
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} continue
        if {[clock_root $clock_net] ne $clock} continue
        set next [scan_successor $inst]
        if {$next eq ""} continue
        set best [list $distance $inst $next]
    }
    lrange $best 1 2
}

# the SI pin that a flop's QN reaches through buffers and inverters, empty at a scan output
proc scan_successor {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $name]} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $name]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# centre of the placed drivers of an instance's inputs and the placed loads of its outputs
proc neighbours_centre {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
            if {[$other isOutputSignal] == [$iterm isInputSignal]} {
                lappend pins $other
            }
        }
    }
    if {![llength $pins]} {
        return ""
    }
    pins_centre $pins
}

proc place_at {inst point} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $point x y
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

read_db $::env(NONREF_START).odb
set ::clock_tree_built 1
read_timing func
set_dont_use $::env(DONT_USE_LIST)
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $trunk_layers [[trunk_net] getName]

set block [ord::get_db_block]
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
remove_fillers
global_route -start_incremental

set registers {}
set added {}
set detached {}
set reconnected {}
set patch [open $::env(NONREF_PATCH)]
foreach line [split [read $patch] "\n"] {
    switch -- [lindex $line 0] {
        register {
            lassign $line - name master_name output
            set flop [odb::dbInst_create $block [find_master $master_name] $name]
            [$flop findITerm QN] connect [odb::dbNet_create $block $output]
            lappend registers $flop
        }
        net {
            odb::dbNet_create $block [lindex $line 1]
        }
        cell {
            lappend added [odb::dbInst_create $block [find_master [lindex $line 2]] [lindex $line 1]]
        }
        connect {
            lassign $line - name pin net_name
            set iterm [[patch_object Inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch: $name has no pin $pin"
            }
            if {[$iterm getNet] ne "NULL"} {
                lappend detached [$iterm getNet]
                $iterm disconnect
                lappend reconnected "$name/$pin"
            }
            $iterm connect [patch_object Net $net_name]
        }
        "" {}
        default {
            error "patch: unknown line $line"
        }
    }
}
close $patch
if {![llength $added] && ![llength $registers]} {
    error "patch: $::env(NONREF_PATCH) adds nothing"
}

# sweep the logic that only fed the detached pins
set removed 0
set nets $detached
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} continue
    if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} continue
    set used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set used 1
        }
    }
    if {$used} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    incr removed
}
set empty {}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        lappend empty $net
    }
}
set emptied [llength $empty]
foreach net $empty {
    odb::dbNet_destroy $net
}
puts "patch: [llength $registers] registers and [llength $added] cells added, $removed cells swept, $emptied nets\
    left without pins removed"

# New cells start beside their placed drivers and loads, in rounds until every one has a place, and once
# more in reverse, when every load has one.
set unplaced [concat $added $registers]
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set centre [neighbours_centre $inst]
        if {$centre eq ""} {
            lappend waiting $inst
        } else {
            place_at $inst $centre
        }
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "patch: [llength $waiting] cells with no placed neighbour, such as [[lindex $waiting 0] getName]"
    }
    set unplaced $waiting
}
foreach inst [lreverse $added] {
    place_at $inst [neighbours_centre $inst]
}

set scan_notes {}
foreach flop $registers {
    set centre [neighbours_centre $flop]
    set units [$block getDbUnitsPerMicron]
    lassign [scan_neighbour [expr {[lindex $centre 0] * $units}] [expr {[lindex $centre 1] * $units}] clk] \
        previous next_si
    if {$previous eq ""} {
        error "patch: no scan flop on clk with a flop after it for [$flop getName]"
    }

    # clock leaf and scan enable of the neighbour
    [$flop findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]

    # Into the chain after its neighbour, with an inverter behind its QN, so that the chain keeps its
    # polarity.
    set chain_net [$next_si getNet]
    $next_si disconnect
    [$flop findITerm SI] connect $chain_net
    set name [$flop getName]
    regsub -all {[^A-Za-z0-9_]} $name _ suffix
    set inverter [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_R] scan_inverter_$suffix]
    [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
    [$inverter findITerm Y] connect [odb::dbNet_create $block scan_${suffix}_inverted]
    $next_si connect [[$inverter findITerm Y] getNet]
    place_at $inverter [pins_centre [list [$flop findITerm QN] $next_si]]
    lappend added $inverter
    lappend scan_notes "$name on [[[$flop findITerm CLK] getNet] getName], scan after [$previous getName] and\
        ahead of [[$next_si getInst] getName]"
}

# Only the new cells move: the others are locked while the legalizer runs.
set locked [lock_unchanged $cells_before]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# the wires of every net whose pins changed or moved are routed again
set changed_nets [changed_nets $nets_before]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $dir/patched.congestion.rpt
detailed_route -output_drc $dir/patched.drc.rpt -droute_time_limit $route_time_limit
if {[file exists $dir/patched.drc.rpt] && [file size $dir/patched.drc.rpt]} {
    error "eco nonref: the router left violations, see $dir/patched.drc.rpt"
}
check_antennas -report_file $dir/patched.antenna.rpt
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
set wiring [check_wiring]
write_stage patched $fill_cells
write_places $dir/patched.places $cells_before

set record [open $dir/patched.changes w]
puts $record "patch on $::env(NONREF_START): [llength $registers] new register, [llength $added] new cells"
foreach note $scan_notes {
    puts $record "register $note"
}
puts $record "pins connected again: [llength $reconnected]"
foreach pin $reconnected {
    puts $record "  $pin"
}
write_cell_changes $record $cells_before
puts $record "nets routed again: [llength $changed_nets]"
foreach net [lsort [lmap net $changed_nets { $net getName }]] {
    puts $record "  $net"
}
puts $record "nets removed: $emptied"
puts $record "wiring faults: $wiring"
close $record
puts "eco nonref: [exec cat $dir/patched.changes]"
if {$wiring} {
    error "eco nonref: $wiring wiring faults"
}
