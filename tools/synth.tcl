lassign $argv top lanes file_list out_dir
set_thread_count $::env(THREADS)

foreach lib [concat $::env(SLOW_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_LIST)
foreach lef $::env(LEF_LIST) {
    read_lef $lef
}

# registers keep their RTL names and polarity, so that scan, equivalence and sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    lappend sources [string trim $line]
}
read_slang -top $top -G LANES=$lanes {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

# the kit's clock gates are instantiated in the RTL and must survive an always-on enable
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -stages $out_dir/synth_stages
report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
