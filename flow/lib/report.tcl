# setup, hold, worst paths, and the failing ends gathered by unit; wires estimated from the placement or the
# global routes, or as extracted
proc report_stage {stage {wires placement}} {
    set dir $::env(STAGE_DIR)
    if {$wires ne "extracted"} {
        estimate_parasitics -$wires
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $dir/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical.rpt

    set units {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set key "[unit_of $start] -> [unit_of $end]"
        set slack [get_property $path slack]
        if {![dict exists $units $key]} {
            dict set units $key [list $slack 0 $start $end]
        }
        dict set units $key [lreplace [dict get $units $key] 1 1 [expr {[lindex [dict get $units $key] 1] + 1}]]
    }
    set file [open $dir/$stage.units.rpt w]
    puts $file [format "%-40s %10s %6s  %s" "from -> to" "worst ps" "ends" "worst path"]
    foreach {key value} [lsort -stride 2 -real -index {1 0} $units] {
        lassign $value slack count start end
        puts $file [format "%-40s %10.1f %6d  %s -> %s" $key $slack $count $start $end]
    }
    close $file

    set summary [open $dir/$stage.summary w]
    puts $summary "wns [format %.1f [sta::worst_slack -max]]"
    puts $summary "tns [format %.1f [sta::total_negative_slack -max]]"
    puts $summary "hold [format %.1f [sta::worst_slack -min]]"
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts $summary "cells $cells"
    puts $summary "cell_area [format %.1f $area]"
    close $summary
}

proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return port
}

# clock arrivals at both corners: registers, SRAM clock pins, taps; and the cells that hold repair added
proc report_clock_stage {stage macro_pins} {
    set file [open $::env(STAGE_DIR)/$stage.clock w]
    foreach corner {slow fast} {
        lassign [clock_spread clk $corner $macro_pins] least median most macro_least macro_most
        set first [expr {min($least, $macro_least)}]
        set last [expr {max($most, $macro_most)}]
        puts $file [format "%s: registers %.1f to %.1f ps, median %.1f; SRAMs %.1f to %.1f ps; all within %.1f ps, most %.1f ps" \
            $corner $least $most $median $macro_least $macro_most [expr {$last - $first}] $last]
        lassign [lsort -real [register_arrivals sys_clk $corner]] sys_least
        puts $file [format "%s: sys_clk registers %.1f to %.1f ps" $corner $sys_least [lindex [lsort -real [register_arrivals sys_clk $corner]] end]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clk_(root|tap|trim)} [$inst getName]]} continue
        set pin [sta::db_to_sta_pin [$inst findITerm Y]]
        puts $file [format "%-45s %6.1f %6.1f" [$inst getName] [clock_arrival $pin clk slow] [clock_arrival $pin clk fast]]
    }
    foreach pin $macro_pins {
        puts $file [format "%-45s %6.1f %6.1f" [[$pin getInst] getName] [clock_arrival [sta::db_to_sta_pin $pin] clk slow] \
            [clock_arrival [sta::db_to_sta_pin $pin] clk fast]]
    }
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} continue
        incr count
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    puts $file [format "hold cells: %d, %.1f um2" $count $area]
    close $file
    puts "clock: [join [split [exec cat $::env(STAGE_DIR)/$stage.clock] \n] {; }]"
}
