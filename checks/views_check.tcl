# clock of each port by name; scan chain 16 and the register port run on sys_clk
set port_clocks {
    {^scan_(in|out)\[16\]$} sys_clk
    {^(cfg_|sys_rst_n$)} sys_clk
    {^(q_|m_axis_|rst_n$|scan_(in|out)\[)} clk
}
# held constant in mode func, so the model gives them no arcs
set constant_ports {scan_en test_mode}
set clocks {clk sys_clk}

proc fail {message} {
    puts "VIEWS FAIL  $message"
    exit 1
}

proc clock_of {port} {
    foreach {pattern clock} $::port_clocks {
        if {[regexp $pattern $port]} {
            return $clock
        }
    }
    fail "no clock known for port $port"
}

proc box_text {layer box} {
    list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc read_inputs {} {
    foreach name {DEF VIEW_LEF VIEW_LIBS LEF_LIST} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    foreach path [concat $::env(DEF) $::env(VIEW_LEF) $::env(VIEW_LIBS) $::env(LEF_LIST)] {
        if {![file isfile $path]} {
            fail "missing $path"
        }
    }
    foreach lef $::env(LEF_LIST) {
        read_lef $lef
    }
    read_lef $::env(VIEW_LEF)
    read_def $::env(DEF)
}

# every DEF port is a LEF pin of the same shapes on the same layers, and the LEF has no other pin
proc check_abstract {block master} {
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        fail "die area starts at ([$die xMin], [$die yMin]), not at the origin"
    }
    if {[$master getWidth] != [$die xMax] || [$master getHeight] != [$die yMax]} {
        fail "LEF size [$master getWidth] by [$master getHeight], die [$die xMax] by [$die yMax] (database units)"
    }
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        lappend names $name
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "port $name of the layout is no pin of the LEF"
        }
        set layout {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layout [box_text [[$box getTechLayer] getName] $box]
            }
        }
        set abstract {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend abstract [box_text [[$box getTechLayer] getName] $box]
            }
        }
        if {[lsort $layout] ne [lsort $abstract]} {
            fail "pin $name: layout [lrange [lsort $layout] 0 1], LEF [lrange [lsort $abstract] 0 1]"
        }
        if {[$bterm getIoType] ne [$mterm getIoType]} {
            fail "pin $name: [$bterm getIoType] in the layout, [$mterm getIoType] in the LEF"
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ni $names} {
            fail "LEF pin [$mterm getName] is no port of the layout"
        }
    }
    puts "abstract: [llength $names] pins, [$master getWidth] by [$master getHeight] as the die"
}

# roles of the model's arcs at each pin, by the clock they are relative to
proc model_arcs {cell} {
    set arcs {}
    foreach set [$cell timing_arc_sets] {
        if {[$set from] eq "NULL"} continue
        set from [[$set from] bus_name]
        set to [[$set to] bus_name]
        set role [$set role]
        switch $role {
            setup - hold { dict lappend arcs $to "$role $from" }
            "Reg Clk to Q" { dict lappend arcs $to "output $from" }
        }
    }
    return $arcs
}

# every signal port of the layout in each model, with its direction and arcs to its own clock
proc check_model {path block} {
    set file [open $path]
    set head [read $file 4096]
    close $file
    if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> library]} {
        fail "$path: no library statement"
    }
    read_liberty $path
    set lib [sta::find_liberty $library]
    if {$lib eq "NULL" || $lib eq ""} {
        fail "$path holds no library $library"
    }
    set cell [$lib find_liberty_cell [$block getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "$library has no cell [$block getName]"
    }
    set arcs [model_arcs $cell]
    set unread {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set lib_pin [$cell find_liberty_port $name]
        if {$lib_pin eq "NULL" || $lib_pin eq ""} {
            fail "$library: no pin $name"
        }
        set direction [get_property $lib_pin direction]
        if {$direction ne [string tolower [$bterm getIoType]]} {
            fail "$library: pin $name is $direction, the layout's port [$bterm getIoType]"
        }
        if {$name in $::clocks} {
            if {![get_property $lib_pin is_clock]} {
                fail "$library: $name is no clock pin"
            }
            continue
        }
        if {$name in $::constant_ports} continue
        set loads [llength [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        if {$direction eq "input" && $loads == 0} {
            lappend unread $name
            continue
        }
        set clock [clock_of $name]
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set needed [expr {$direction eq "input" ? [list "setup $clock" "hold $clock"] : [list "output $clock"]}]
        foreach arc $needed {
            if {$arc ni $found} {
                fail "$library: pin $name has no [lindex $arc 0] arc from $clock (it has [lsort -unique $found])"
            }
        }
    }
    set model_pins 0
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                incr model_pins
                if {[$block findBTerm [$member bus_name]] eq "NULL"} {
                    fail "$library: pin [$member bus_name] is no port of the layout"
                }
            }
            $members finish
        } else {
            incr model_pins
            if {[$block findBTerm [$port bus_name]] eq "NULL"} {
                fail "$library: pin [$port bus_name] is no port of the layout"
            }
        }
    }
    $ports finish
    if {$model_pins != $count} {
        fail "$library: $model_pins pins, the layout $count signal ports"
    }
    puts "$library: $count pins, clock pins [join $::clocks {, }], arcs on every read port; unread inputs without\
        arcs: [llength $unread] ([join $unread {, }])"
}

proc main {} {
    read_inputs
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [$block getName]]
    if {$master eq "NULL"} {
        fail "the LEF has no macro [$block getName]"
    }
    check_abstract $block $master
    foreach path $::env(VIEW_LIBS) {
        check_model $path $block
    }
    puts "VIEWS PASS"
}

if {[catch main message]} {
    fail $message
}
