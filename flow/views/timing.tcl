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
read_sdc constraints/views.sdc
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

# Port figures of the block as timed here, to compare with the model: for an input the data path to a
# register less the capture clock's required time after its edge (setup) and the reverse on the
# shortest path (hold), for an output the arrival after the launching register's clock edge.
# Uncertainty and derates stay in.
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
    }
}

set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set file [open $dir/raw/ports_$corner.txt w]
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    if {$port in {clk sys_clk} || $direction ni {input output}} continue
    if {$direction eq "input"} {
        set kinds {setup max hold min}
        set option -from
        set ends [list -to $capture]
    } else {
        set kinds {late max early min}
        set option -to
        set ends [list -from $launch]
    }
    set figures {}
    foreach {kind side} $kinds {
        set path [lindex [find_timing_paths $option [get_ports $port] {*}$ends -path_delay $side] 0]
        if {$path eq ""} {
            lappend figures $kind - -
        } else {
            lappend figures $kind [format %.2f [path_figure $path $kind]] \
                [get_name [get_property $path [expr {$option eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]]
        }
    }
    puts $file "$port $figures"
}
close $file

puts "views $corner: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
