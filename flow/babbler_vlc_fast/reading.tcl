source flow/lib/clock.tcl

set out $::env(OUT_DIR)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/babbler_vlc_fast/func.sdc"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set setup_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
set hold_corner [expr {"fast" in $corners ? "fast" : [lindex $corners end]}]
file mkdir $out

# views: the SRAMs have one view, which serves every corner
set_thread_count $::env(THREADS)
foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(DEF)

# the routed layout as the flow times it: clocks through the tree, port budgets on the tree's mean
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# one SPEF for every corner unless a corner has its own (SPEF_SLOW, SPEF_FAST)
foreach corner $corners {
    set name SPEF_[string toupper $corner]
    set spef [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $::env(SPEF)}]
    read_spef -corner $corner $spef
    puts "reading: $corner parasitics from $spef"
}

# cells, wires and logic levels along the data path of a path end, which starts at the launching
# register's output or at a port
proc path_parts {path} {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set cell_delay 0.0
    set wire_delay 0.0
    set levels 0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $time - $previous}]
            incr levels
        } else {
            set wire_delay [expr {$wire_delay + $time - $previous}]
        }
        set previous $time
    }
    list $launch $cell_delay $wire_delay $levels
}

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}
}

# every failing setup end at the slow corner, by path group; SLACK_MAX lists near ends too
proc group_ends {side corner slack_max} {
    set ends {}
    foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous {gated clock}}] {
        foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $slack_max \
                -group_path_count 1000000 -endpoint_path_count 1 -path_group [list $group]] {
            lappend ends [list [get_property $path slack] $group $path]
        }
    }
    lsort -real -index 0 $ends
}

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set ends [group_ends max $setup_corner $slack_max]
set file [open $out/setup_ends.tsv w]
puts $file [join {slack startpoint endpoint group launch_clock capture_clock arrival required launch_arrival cell_delay \
    wire_delay levels} \t]
foreach item $ends {
    lassign $item slack group path
    lassign [path_parts $path] launch cell_delay wire_delay levels
    puts $file [join [list [format %.1f $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $group \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [format %.1f [get_property $path arrival]] [format %.1f [get_property $path required]] \
        [format %.1f $launch] [format %.1f $cell_delay] [format %.1f $wire_delay] $levels] \t]
}
close $file

# the 20 worst setup paths in full, each the worst to its end
close [open $out/setup_worst.rpt w]
foreach item [lrange $ends 0 19] {
    set path [lindex $item 2]
    report_checks -path_delay max -scenes $setup_corner -from [get_property $path startpoint] \
        -to [get_property $path endpoint] -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 1 >> $out/setup_worst.rpt
}
if {![llength $ends]} {
    report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $out/setup_worst.rpt
}

# hold at the fast corner: the worst paths, and every end under 0
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $out/hold_worst.rpt
set hold_ends [group_ends min $hold_corner 0.0]
set file [open $out/hold_ends.tsv w]
puts $file [join {slack startpoint endpoint group} \t]
foreach item $hold_ends {
    lassign $item slack group path
    puts $file [join [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $group] \t]
}
close $file

# clock: the registers' and SRAMs' insertion, clock gates aside, and the trunk buffers
set file [open $out/clock.txt w]
foreach corner $corners {
    set early {registers {} SRAMs {}}
    set late {registers {} SRAMs {}}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[string match ICG* [get_property $inst ref_name]]} continue
        set kind [expr {[string match fakeram* [get_property $inst ref_name]] ? "SRAMs" : "registers"}]
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> least most]} {
            dict lappend early $kind $least
            dict lappend late $kind $most
        }
    }
    foreach kind {registers SRAMs} {
        set middle [lmap least [dict get $early $kind] most [dict get $late $kind] { expr {($least + $most) / 2} }]
        puts $file [format "%s %s %d, early %.1f to %.1f ps, late %.1f to %.1f ps, mean %.1f ps" $corner $kind \
            [llength $middle] [tcl::mathfunc::min {*}[dict get $early $kind]] \
            [tcl::mathfunc::max {*}[dict get $early $kind]] [tcl::mathfunc::min {*}[dict get $late $kind]] \
            [tcl::mathfunc::max {*}[dict get $late $kind]] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_(root|tap|trim)} [$inst getName]]} continue
    set pin [sta::db_to_sta_pin [$inst findITerm Y]]
    puts -nonewline $file [format "%-28s" [$inst getName]]
    foreach corner $corners {
        puts -nonewline $file [format " %s %6.1f" $corner [clock_arrival $pin clk $corner]]
    }
    puts $file ""
}
close $file
report_clock_latency -clock clk -digits 1 > $out/clock_latency.rpt

# figures
set file [open $out/summary.txt w]
puts $file "sdc $sdc"
puts $file "period [format %.1f [get_property [get_clocks clk] period]]"
foreach corner $corners {
    puts $file "$corner setup wns [format %.1f [sta::worst_slack -max -scene $corner]]"
    puts $file "$corner hold wns [format %.1f [sta::worst_slack -min -scene $corner]]"
}
# an end in two groups counts once, with its worst slack
set worst {}
foreach item $ends {
    lassign $item slack group path
    set name [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $worst $name] || $slack < [dict get $worst $name])} {
        dict set worst $name $slack
    }
}
puts $file "$setup_corner setup tns [format %.1f [tcl::mathop::+ 0.0 {*}[dict values $worst]]]"
puts $file "$setup_corner setup failing [dict size $worst]"
set hold_names [lmap item $hold_ends { get_full_name [get_property [lindex $item 2] endpoint] }]
puts $file "$hold_corner hold failing [llength [lsort -unique $hold_names]]"
close $file
puts "reading: [join [split [string trim [exec cat $out/summary.txt]] \n] {; }]"
