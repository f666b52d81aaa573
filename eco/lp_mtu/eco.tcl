source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/extract.tcl
source flow/babbler_vlc/setup.tcl

set dir $::env(STAGE_DIR)
set step [expr {[info exists ::env(MTU_STEP)] ? $::env(MTU_STEP) : "route"}]

# timing of the final layout in one mode, on the parasitics that the route step extracted
if {$step eq "timing"} {
    set mode $::env(MTU_MODE)
    read_corner_views
    read_db $dir/final.odb
    set ::clock_tree_built 1
    read_timing $mode
    if {$mode eq "capture"} {
        set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks sys_clk] -to [get_clocks clk]
        set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks clk] -to [get_clocks sys_clk]
    }
    read_spef -corner slow $dir/final.spef
    read_spef -corner fast $dir/final.spef
    set misses [timing_misses 0.0]
    set file [open $dir/final_$mode.timing w]
    puts $file "$mode: [format_misses $misses]"
    close $file
    foreach kind {max min} {
        report_checks -path_delay $kind -digits 1 -fields {input_pin cap} > $dir/final_$mode.$kind.rpt
    }
    report_checks -through [get_pins spare_*/Y] -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -digits 1 -fields {input_pin cap} > $dir/final_$mode.spares.rpt
    puts "eco mtu timing: [exec cat $dir/final_$mode.timing]"
    if {[has_misses $misses 0.0]} {
        error "eco mtu timing: $mode misses"
    }
    exit
}

set mtu_signal_layers [expr {[info exists ::env(MTU_LAYERS)] ? $::env(MTU_LAYERS) : $signal_layers}]

# pins of a net as net_snapshot lists them
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    lsort $pins
}
set start $::env(MTU_START)
set plan_file $::env(MTU_PLAN)
read_corner_views
read_db $start.odb
set ::clock_tree_built 1
read_timing func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc find_object {kind name} {
    set found [[ord::get_db_block] find$kind $name]
    if {$found eq "NULL"} {
        error "eco mtu: no [string tolower $kind] $name"
    }
    return $found
}

# the plan's connections, each spare input taken off its own group's tie net
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
global_route -start_incremental

set registers {}
set spares {}
set file [open $plan_file]
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        register {
            lappend registers [find_object Inst [lindex $line 1]]
        }
        net {
            if {[$block findNet [lindex $line 1]] ne "NULL"} {
                error "eco mtu: net [lindex $line 1] exists already"
            }
            odb::dbNet_create $block [lindex $line 1]
        }
        connect {
            lassign $line - name pin net_name
            set inst [find_object Inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco mtu: $name has no pin $pin"
            }
            set old [$iterm getNet]
            if {[string match spare_* $name]} {
                regexp {^(spare_.+_g[0-9]+)_} $name -> group
                if {[$iterm isOutputSignal] ? $old ne "NULL"
                        : $old eq "NULL" || [$old getName] ni [list ${group}_low ${group}_high]} {
                    error "eco mtu: $name/$pin is not free ([expr {$old eq "NULL" ? "open" : [$old getName]}])"
                }
                if {$name ni $spares} {
                    lappend spares $name
                }
                $inst setDoNotTouch 0
            }
            if {$old ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [find_object Net $net_name]
        }
        "" {}
        default {
            error "eco mtu: unknown plan line $line"
        }
    }
}
close $file
foreach name $spares {
    [$block findInst $name] setDoNotTouch 1
}
set spare_file [open $dir/spares_used.txt w]
puts $spare_file [join [lsort $spares] "\n"]
close $spare_file

# expected delays before routing, on placement estimates of the changed nets
set changed_nets [changed_nets $nets_before]
estimate_parasitics -placement
set report [open $dir/plan.timing w]
foreach flop $registers {
    set pin [get_pins [$flop getName]/D]
    foreach kind {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $kind] 0]
        puts $report "[$flop getName] [expr {$kind eq "max" ? "setup" : "hold"}]: slack [format %.1f [get_property $path slack]] ps"
    }
}
close $report
foreach flop $registers {
    report_checks -to [get_pins [$flop getName]/D] -path_delay max -fields {input_pin cap} -digits 1 >> $dir/plan.paths
}

# A net that only gains a pin keeps its wires, and the router adds the branch. Every other changed net
# loses its wires, since they still reach the pins it gave up.
set rerouted {}
set extended {}
foreach net $changed_nets {
    set name [$net getName]
    set pins [net_pins $net]
    set gained_only [expr {[dict exists $nets_before $name]
        && [llength [lmap pin [dict get $nets_before $name] { expr {$pin in $pins ? [continue] : $pin} }]] == 0}]
    set wire [$net getWire]
    if {$gained_only && $wire ne "NULL"} {
        lappend extended $net
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $net
}

# the new wires keep to the lower metals, so that the masks above stay as they are
set_routing_layers -signal $mtu_signal_layers
set record [open $dir/patched.changes w]
puts $record "nets routed again: [llength $rerouted]"
foreach net [lsort [lmap net $rerouted { $net getName }]] {
    puts $record "  $net"
}
puts $record "nets given a branch: [llength $extended]"
foreach net [lsort [lmap net $extended { $net getName }]] {
    puts $record "  $net"
}
puts $record "spares taken: [llength $spares]"
close $record

# The router moves wires of other nets to make way for a new one (on release 1.3 it moved a via of
# _045707_ off a new via of _057239_), and dont_touch on those nets gave the same route. So each net
# that the plan does not name lends its shapes to special wiring for the route, which the router keeps
# clear of and leaves as it is, while its own wire is set aside; afterwards every wire goes back as it
# was and the special wiring goes.
set plan_names [lmap net [concat $rerouted $extended] { $net getName }]
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $plan_names} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts "eco mtu: [llength $held] nets held as they are for the route"

global_route -end_incremental -congestion_report_file $dir/final.congestion.rpt
detailed_route -output_drc $dir/route.drc.rpt -droute_time_limit $route_time_limit

foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}
check_placement
set wiring [check_wiring]
# the rules on the whole layout, with every wire back
detailed_route -check_only -output_drc $dir/final.drc.rpt
write_stage final $fill_cells
extract_layout $dir/final.def $dir/final.spef
write_cell_changes [set record [open $dir/final.cells w]] $cells_before
close $record
puts "eco mtu: [exec cat $dir/patched.changes]"
puts "eco mtu: [exec cat $dir/final.cells]"
if {$wiring} {
    error "eco mtu: $wiring wiring faults"
}
if {[file exists $dir/final.drc.rpt] && [file size $dir/final.drc.rpt]} {
    error "eco mtu: the layout breaks routing rules, see $dir/final.drc.rpt"
}
