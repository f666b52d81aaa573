set dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner in the session, so that the model takes this corner's delays alone
foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
    read_liberty $lib
}
read_db $::env(VIEWS_FROM).odb
set top [[ord::get_db_block] getName]
read_spef $dir/${top}_$corner.spef

# func mode without port drivers, clocks through the built tree
set ::clock_tree_built 1
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    set sdc_dir $::env(SDC_DIR)
}
read_sdc $sdc_dir/views.sdc
set_propagated_clock [all_clocks]
write_sdc $dir/sdc/${top}_views_$corner.sdc

write_timing_model -library_name ${top}_$corner $dir/raw/${top}_$corner.lib

# insertion delay: earliest and latest rising arrival at the flop and SRAM clock pins, clock gates aside
set file [open $dir/raw/clocks_$corner.txt w]
foreach clock {clk sys_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    puts $file [format "%s %d %.2f %.2f" $clock [llength $early] [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::max {*}$late]]
}
close $file

puts "views $corner: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Port figures of the block as timed here, to compare with the model: for an input the data path to a
# register less the capture clock's required time after its edge (setup) and the reverse on the
# shortest path (hold), for an output the arrival after the launching register's clock edge, and the
# delay of each path from an input to an output. One figure per clock or input that the model relates
# the pin to. Uncertainty and derates stay in.
proc path_figure {path kind} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    set required [get_property [lindex $points end] required]
    set period [get_property [get_property $path endpoint_clock] period]
    switch $kind {
        setup { expr {($end - $start) - ($required - $period)} }
        hold { expr {$required - ($end - $start)} }
        late - early { expr {$end} }
        through { expr {$end - $start} }
    }
}

set clocks {clk sys_clk}
foreach clock $clocks {
    set launch($clock) [all_registers -clock [get_clocks $clock] -clock_pins]
    set capture($clock) [all_registers -clock [get_clocks $clock] -data_pins]
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set file [open $dir/raw/ports_$corner.txt w]
set count 0
foreach {clock_transition data_transition} $::env(VIEWS_TRANSITIONS) {
    set_input_transition $clock_transition [get_ports $clocks]
    set_input_transition $data_transition [all_inputs -no_clocks]
    puts $file "transition $clock_transition $data_transition"
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        if {$port in $clocks || $direction ni {input output}} continue
        foreach clock $clocks {
            if {$direction eq "input"} {
                set kinds {setup max hold min}
                set ends [list -from [get_ports $port] -to $capture($clock)]
            } else {
                set kinds {late max early min}
                set ends [list -from $launch($clock) -to [get_ports $port]]
            }
            foreach {kind side} $kinds {
                set path [lindex [find_timing_paths {*}$ends -path_delay $side] 0]
                if {$path ne ""} {
                    puts $file "$port $kind $clock [format %.2f [path_figure $path $kind]]"
                    incr count
                }
            }
        }
        if {$direction eq "input"} {
            foreach {kind side} {late max early min} {
                foreach path [find_timing_paths -from [get_ports $port] -to [all_outputs] -path_delay $side \
                                  -group_path_count 1000 -endpoint_path_count 1] {
                    puts $file "[get_full_name [get_property $path endpoint]] $kind $port [format %.2f \
                        [path_figure $path through]]"
                    incr count
                }
            }
        }
    }
}
puts $file "end $count"
close $file
puts "views $corner: $count port figures"
