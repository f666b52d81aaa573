foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance into the database, which the tech LEF leaves at zero; one Liberty gives the units of
# the platform's figures
read_liberty [lindex $::env(SLOW_LIBS_LIST) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

file delete $::env(EXTRACT_SPEF)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
