foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
read_def $::env(DEF)

# placed: cells and macros over the rails, without wires or the power grid; routed: the signal wires too
set options {}
if {[info exists ::env(WIRES)]} {
    set hidden {M8 M9 V7 V8}
    set resolution 0.4
} else {
    set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
    set resolution 0.25
}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
