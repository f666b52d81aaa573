set dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# one corner and one mode in the session
foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS_LIST) $::env(MACRO_LIBS_LIST)] {
    read_liberty $lib
}
read_db $::env(VIEWS_FROM).odb
set top [[ord::get_db_block] getName]
read_spef $dir/${top}_$corner.spef

# The mode's constraints with the port budgets placed on this corner's built tree, written out flat,
# so that the file needs neither the constraint sources nor the procedures that they read.
set ::clock_tree_built 1
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    set sdc_dir $::env(SDC_DIR)
}
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $dir/sdc/${top}_${mode}_$corner.sdc

puts "views $corner: mode $mode, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
