source flow/babbler_vlc/setup.tcl
source $::env(STAGE_DIR)/floorplan.plan
foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    expr {double($value) / $::unit}
}

proc verdict {name faults {figure ""}} {
    if {[llength $faults]} {
        incr ::failures
        puts "FAIL  $name: [lrange $faults 0 5][expr {[llength $faults] > 6 ? " and [expr {[llength $faults] - 6}] more" : ""}]"
    } else {
        puts "PASS  $name $figure"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set width [um [expr {$core_x1 - $core_x0}]]
set height [um [expr {$core_y1 - $core_y0}]]

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# outline: 1.6:1, long side east-west, the smallest that holds the target utilization and the macros
set faults {}
if {abs($width / $height - $aspect_ratio) > 0.01 * $aspect_ratio} {
    lappend faults "aspect [format %.3f [expr {$width / $height}]]"
}
if {$width <= $height} {
    lappend faults "long side north-south"
}
set height_by_area [expr {sqrt(($cell_area + $macro_area) / $target_utilization / $aspect_ratio)}]
set smallest [expr {ceil(max($height_by_area, $height_by_macros) / $row_grid - 1e-9) * $row_grid}]
if {abs($height - $smallest) > 0.001} {
    lappend faults "core height $height, the smallest outline has [format %.3f $smallest]"
}
set planned [expr {($cell_area + $macro_area) / ($width * $height)}]
if {$planned > $target_utilization + 0.001} {
    lappend faults "starting utilization [format %.1f%% [expr {100 * $planned}]] over the target"
}
set placed [expr {([area_of $cells] + [area_of $taps] + [area_of $macros]) / ($width * $height)}]
verdict outline $faults [format "(core %.2f x %.2f um, starting utilization %.1f%%, placed %.1f%%, set by %s)" \
    $width $height [expr {100 * $planned}] [expr {100 * $placed}] $outline_bound]

# macros: unrotated or mirrored about y, on the site and track grid, flush or clear of the edges and each other
set faults {}
set clearance [expr {round($macro_clearance * $unit)}]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend faults "$name turned $orient"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 % round(0.054 * $unit) || $y0 % round(0.048 * $unit)} {
        lappend faults "$name off the grid at ([um $x0], [um $y0])"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend faults "$name outside the core"
    }
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]] {
        if {$gap > 0 && $gap < $clearance} {
            lappend faults "$name [um $gap] um from the core edge"
        }
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
        if {$gap < $clearance} {
            lappend faults "$name [um $gap] um from $other_name"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
verdict macros $faults "([llength $macros] macros)"

# pins face their logic: the drivers of a macro's data inputs and the loads of its data outputs lie on
# its pin side or beside it, never behind it. Nets that several macros share, such as address and
# clock, are left out.
set faults {}
foreach inst $macros {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set shared 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst && [[[$other getInst] getMaster] isBlock]} {
                set shared 1
            }
        }
        if {$shared} continue
        set output [$iterm isOutputSignal]
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock] || [$other isOutputSignal] == $output} continue
            set sum [expr {$sum + [lindex [$cell getLocation] 0]}]
            incr count
        }
    }
    if {$count == 0} continue
    set box [$inst getBBox]
    set logic_x [expr {$sum / $count}]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    if {$pins_east ? $logic_x < [$box xMin] : $logic_x > [$box xMax]} {
        lappend faults "[$inst getName] faces [expr {$pins_east ? "east" : "west"}], its logic lies behind it"
    }
}
verdict orientation $faults

# keep-outs: no cell within a macro's halo, soft blockages over the channel mouths
set faults {}
set halo [expr {round($macro_halo * $unit)}]
foreach inst $cells {
    set box [$inst getBBox]
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            lappend faults "[$inst getName] in the halo of $name"
        }
    }
}
set mouths 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr mouths
    }
}
set middle_macros 0
foreach inst $macros {
    if {[regexp {ctx|sb} [$inst getName]]} {
        incr middle_macros
    }
}
set expected [expr {2 * $north_lanes + 2 * ($north_lanes - 1) + 2 * ($middle_macros - 1)}]
if {$mouths != $expected} {
    lappend faults "$mouths soft blockages over channel mouths, $expected expected"
}
verdict keep-outs $faults "($mouths channel mouths)"

# middle band: the context row and the slice-buffer row of four at one height within the band's clear
# height, the slice buffers east of the context row and packed within the 14 um clearances
set faults {}
set rows {ctx {} sb {}}
foreach inst $macros {
    if {[regexp {(ctx|sb)} [$inst getName]]} {
        dict lappend rows [regexp -inline {ctx|sb} [$inst getName]] [$inst getBBox]
    }
}
set heights [lsort -integer -unique [lmap box [concat {*}[dict values $rows]] { $box yMin }]]
set row_y0 [lindex $heights 0]
if {[llength $heights] != 1} {
    lappend faults "context and slice-buffer macros at [llength $heights] heights"
} elseif {[um [expr {$row_y0 - $core_y0}]] < $band_bottom + $macro_clearance - 0.001 ||
          [um [expr {[[lindex [dict get $rows sb] 0] yMax] - $core_y0}]] > $band_top - $macro_clearance + 0.001} {
    lappend faults "middle row outside the band's clear height"
}
set context_x1 [tcl::mathfunc::max {*}[lmap box [dict get $rows ctx] { $box xMax }]]
set buffer_x0 [tcl::mathfunc::min {*}[lmap box [dict get $rows sb] { $box xMin }]]
set buffer_x1 [tcl::mathfunc::max {*}[lmap box [dict get $rows sb] { $box xMax }]]
set buffer_count [llength [dict get $rows sb]]
set buffer_width [um [[lindex [dict get $rows sb] 0] getDX]]
if {$buffer_count != 4} {
    lappend faults "$buffer_count slice buffers"
}
if {$context_x1 >= $buffer_x0} {
    lappend faults "slice buffers not east of the context row"
}
set span [um [expr {$buffer_x1 - $buffer_x0}]]
if {$span > $buffer_count * $buffer_width + ($buffer_count - 1) * ($macro_clearance + $column_grid) + 0.001} {
    lappend faults "slice-buffer row [format %.2f $span] um long"
}
verdict middle-band $faults [format "(row at y %.2f um, slice buffers %.2f um long, %.2f um from the east edge)" \
    [um [expr {$row_y0 - $core_y0}]] $span [um [expr {$core_x1 - $buffer_x1}]]]

# pin sides
set faults {}
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[string match q_* $name]} {
        set side west
    } elseif {[string match m_axis_* $name]} {
        set side east
    } else {
        set side south
    }
    set on [expr {
        $side eq "west" ? [$box xMin] == $die_x0 :
        $side eq "east" ? [$box xMax] == $die_x1 : [$box yMin] == $die_y0}]
    if {!$on} {
        lappend faults "$name off the $side edge"
    }
    if {$name eq "clk"} {
        set middle [expr {($die_x0 + $die_x1) / 2.0}]
        if {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > ($die_x1 - $die_x0) / 6.0} {
            lappend faults "clk [um [expr {round(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]] um from the middle"
        }
    }
    if {[string match cfg_* $name] && [$box xMin] < ($die_x0 + $die_x1) / 2} {
        lappend faults "$name in the west half"
    }
}
verdict pins $faults

# scan chains: scan_in[c] to scan_out[c] through every scan flop, one clock each, none ending on a first stage
set faults {}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
# buffers, inverters and delay cells: one input A and one output Y
proc single_stage {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
            incr inputs
        }
    }
    set out [$inst findITerm Y]
    expr {$inputs == 1 && [$inst findITerm A] ne "NULL" && $out ne "NULL" && [$out getNet] ne "NULL"}
}
# the scan inputs and the scan output that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {[single_stage $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match ${scan_flop}* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match spare_* [$inst getName]]} {
        lappend faults "[$inst getName] is a plain $master"
    }
}
set chains [expr {$core_chains + $register_chains}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk" : "sys_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set next [scan_loads [$bterm getNet]]
    set length 0
    set last ""
    while {1} {
        if {[llength $next] != 1} {
            lappend faults "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set next [lindex $next 0]
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next]} {
            lappend faults "chain $chain ends on $next"
            break
        }
        set name [$next getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend faults "chain $chain reaches $name twice or off the scan flops"
            break
        }
        dict set scan_flops $name 1
        if {[clock_of $next] ne $clock} {
            lappend faults "chain $chain on $clock holds $name on [clock_of $next]"
        }
        set last $next
        incr length
        set next [scan_loads [[$next findITerm QN] getNet]]
    }
    if {$last ne "" && [regexp {sync_stage1} [$last getName]]} {
        lappend faults "chain $chain ends on the first stage [$last getName]"
    }
    lappend lengths $length
}
set left [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
if {$left} {
    lappend faults "$left scan flops on no chain"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend faults "core chains unequal: $core_lengths"
}
verdict scan $faults "($chains chains, [dict size $scan_flops] flops, lengths $lengths)"

# routing layers: signals and their pins on M1 to M7, supplies on the grid's layers with block pins on M9
set faults {}
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
foreach layer [list $top_signal $top_clock] {
    if {[[[ord::get_db] getTech] findLayer $layer] eq "NULL" || [scan $layer M%d] > 7} {
        lappend faults "the flow routes up to $layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} {
                    lappend faults "supply pin [$bterm getName] on $layer"
                }
            } elseif {[scan $layer M%d] > 7} {
                lappend faults "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M1 M2 M4 M5 M8 M9}} {
                lappend faults "[$net getName] strap on $layer"
            }
        }
    }
}
verdict layers [lsort -unique $faults] "(signals to $top_signal, clock to $top_clock)"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
