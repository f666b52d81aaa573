# parasitics of the layout, annotated and written to spef when one is named
proc extract_layout {def spef args} {
    if {![info exists ::extraction_session] || !$::extraction_session} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$args
        if {$spef ne ""} {
            write_spef $spef
        }
        return
    }

    # The router's own extraction gives more capacitance than sign-off's on M2 to M5, so a
    # configuration may extract in a session of sign-off's extractor instead, from the stage's DEF.
    if {$spef eq ""} {
        set spef [file rootname $def].spef
    }
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    puts [exec {*}$::env(EXTRACT_SESSION) flow/lib/extract_session.tcl 2>@1]
    if {![file exists $spef]} {
        error "extraction: no $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
