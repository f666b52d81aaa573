# limits in ps
set insertion_limit 350.0
set skew_limit 80.0
set spread_limit 30.0
set clocks {clk sys_clk}

proc fail {message} {
    puts "CLOCKS FAIL  $message"
    exit 1
}

proc figure {value} {
    format %.1f $value
}

proc read_layout {} {
    foreach name {DEF SDC LEF_LIST SLOW_LIBS_LIST MACRO_LIBS_LIST PLATFORM_DIR} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    foreach path [concat $::env(DEF) $::env(SDC) $::env(LEF_LIST) $::env(SLOW_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
        if {![file isfile $path]} {
            fail "missing $path"
        }
    }
    foreach lef $::env(LEF_LIST) {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
        read_liberty $lib
    }
    read_def $::env(DEF)
    read_sdc $::env(SDC)
}

# flop and SRAM clock pins by instance
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        dict set found [get_full_name [$pin instance]] $pin
    }
    if {![dict size $found]} {
        fail "no register on $clock"
    }
    return $found
}

# sinks on the port net
proc port_sinks {clock pins} {
    set direct 0
    foreach pin [dict values $pins] {
        if {[get_full_name [get_nets -of_objects $pin]] eq $clock} {
            incr direct
        }
    }
    return $direct
}

# late rising arrival, derated
proc arrival {pin propagated} {
    if {!$propagated} {
        return 0.0
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no clock arrives at [get_full_name $pin] ($value)"
    }
    return $value
}

proc is_macro {pin} {
    string match fakeram* [get_property [$pin instance] ref_name]
}

# registers at q_ and m_axis_ ports
proc port_registers {} {
    set inputs {}
    set outputs {}
    foreach port [get_ports {q_* m_axis_*}] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set found {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] \
                      [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs enabled]] {
        dict set found [get_full_name $cell] 1
    }
    return [dict keys $found]
}

# SPEF, extraction or estimate
proc read_parasitics {} {
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file isfile $::env(SPEF)]} {
            fail "missing $::env(SPEF)"
        }
        read_spef $::env(SPEF)
        puts "parasitics: $::env(SPEF)"
    } elseif {[routed]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(EXTRACTED)
        read_spef $::env(EXTRACTED)
        puts "parasitics: extracted from the routed layout, $::env(EXTRACTED)"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "parasitics: estimated from the placement, clock wires on M5"
    }
}

# clock port nets have wires
proc routed {} {
    foreach clock $::clocks {
        set net [[ord::get_db_block] findNet $clock]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc main {} {
    # A layout after the clock tree (final, routed or cts) must have one; only a placed layout may
    # come with ideal clocks.
    if {![info exists ::env(CLOCK_TREE_REQUIRED)] || $::env(CLOCK_TREE_REQUIRED) ni {0 1}} {
        fail "CLOCK_TREE_REQUIRED must be 0 or 1"
    }
    read_layout
    set propagated 1
    set bare {}
    foreach clock $::clocks {
        set pins($clock) [sinks $clock]
        set direct [port_sinks $clock $pins($clock)]
        if {$direct > [dict size $pins($clock)] / 2} {
            set propagated 0
            lappend bare "$clock $direct of [dict size $pins($clock)] sinks on the port net"
        }
    }
    if {!$propagated && $::env(CLOCK_TREE_REQUIRED)} {
        fail "no clock tree on a layout after clock-tree synthesis: [join $bare {, }]"
    }
    if {$propagated} {
        set_propagated_clock [all_clocks]
        read_parasitics
        sta::find_delays
    } else {
        puts "clocks: ideal, the layout has no clock tree"
    }

    # registers that match a pattern of CLOCK_REGISTERS are reported on their own; a pattern must match
    foreach clock $::clocks {
        set ::registers($clock) {}
    }
    if {[info exists ::env(CLOCK_REGISTERS)]} {
        foreach pattern $::env(CLOCK_REGISTERS) {
            set found 0
            foreach clock $::clocks {
                foreach name [dict keys $pins($clock) $pattern] {
                    lappend ::registers($clock) $name
                    set found 1
                }
            }
            if {!$found} {
                fail "no register of $::clocks matches $pattern"
            }
        }
    }

    set misses {}
    foreach clock $::clocks {
        set times {}
        set register_times {}
        set flops 0
        set macros 0
        dict for {name pin} $pins($clock) {
            set time [arrival $pin $propagated]
            dict set times $name $time
            if {[is_macro $pin]} {
                incr macros
            } else {
                incr flops
                lappend register_times $time
            }
        }
        set order [lsort -real -stride 2 -index 1 $times]
        lassign [lrange $order 0 1] early_name early
        lassign [lrange $order end-1 end] late_name late
        set skew [expr {$late - $early}]
        set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        puts "$clock: $flops flops, $macros SRAM clock pins"
        puts "  insertion [figure $early] to [figure $late] ps (limit $::insertion_limit), register mean [figure $mean]"
        if {$propagated} {
            puts "  earliest $early_name, latest $late_name"
        }
        puts "  skew [figure $skew] ps (limit $::skew_limit)"
        foreach name $::registers($clock) {
            set time [dict get $times $name]
            puts "  register $name: [figure $time] ps, [figure [expr {$time - $mean}]] ps from the mean"
        }
        if {$late > $::insertion_limit} {
            lappend misses "$clock insertion [figure $late] ps at $late_name"
        }
        if {$skew > $::skew_limit} {
            lappend misses "$clock skew [figure $skew] ps"
        }
        if {$clock eq "clk"} {
            set spread 0.0
            set worst ""
            set count 0
            foreach name [port_registers] {
                if {![dict exists $times $name]} continue
                incr count
                set off [expr {abs([dict get $times $name] - $mean)}]
                if {$off >= $spread} {
                    set spread $off
                    set worst $name
                }
            }
            if {$count == 0} {
                fail "no register found on the q_ and m_axis_ ports"
            }
            set where [expr {$propagated ? " at $worst" : ""}]
            puts "  port registers: $count, spread around the mean [figure $spread] ps (limit $::spread_limit)$where"
            if {$spread > $::spread_limit} {
                lappend misses "port register spread [figure $spread] ps at $worst"
            }
        }
    }
    if {!$propagated} {
        puts "CLOCKS NOT JUDGED  ideal clocks; the figures count once a tree is built"
    } elseif {[llength $misses]} {
        foreach miss $misses {
            puts "miss: $miss"
        }
        fail "[llength $misses] of the clock limits missed"
    } else {
        puts "CLOCKS PASS"
    }
}

if {[catch main message]} {
    fail $message
}
