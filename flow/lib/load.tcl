proc read_views {} {
    set_thread_count $::env(THREADS)
    foreach lef $::env(LEF_LIST) {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
        read_liberty $lib
    }
}

# the slow and the fast corner; the SRAMs have one view, which serves both
proc read_corner_views {} {
    set_thread_count $::env(THREADS)
    foreach lef $::env(LEF_LIST) {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $::env([string toupper $corner]_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_timing {mode} {
    set dir constraints
    if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
        set dir $::env(SDC_DIR)
    }
    read_sdc $dir/$mode.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# database, DEF and netlist; cells without function, such as fillers, stay out of the netlist
proc write_stage {name {physical {}}} {
    set dir $::env(STAGE_DIR)
    write_db $dir/$name.odb
    write_def $dir/$name.def
    write_verilog -remove_cells $physical $dir/$name.v
}
