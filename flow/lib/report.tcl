# setup at the slow corner, worst paths, and the failing ends gathered by unit
proc report_stage {stage} {
    set dir $::env(STAGE_DIR)
    estimate_parasitics -placement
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
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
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
