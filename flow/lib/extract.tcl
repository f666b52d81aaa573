# parasitics of the layout, into spef where one is named, else annotated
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
    set file $spef
    if {$spef eq ""} {
        set file [file rootname $def].spef
    }
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $file
    puts [exec {*}$::env(EXTRACT_SESSION) flow/lib/extract_session.tcl 2>@1]
    if {![file exists $file]} {
        error "extraction: no $file"
    }
    if {$spef eq ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $file
        }
    }
}
