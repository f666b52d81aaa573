# a copy of a layout with every sink of one clock moved onto the clock's port net
foreach name {DEF SDC CLOCK BAD_DEF LEF_LIST SLOW_LIBS_LIST MACRO_LIBS_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "$name is not set"
        exit 1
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

set clock $::env(CLOCK)
set port_net [[ord::get_db_block] findNet $clock]
if {$port_net eq "NULL"} {
    puts "no net $clock"
    exit 1
}
set moved 0
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq $port_net} continue
    $iterm disconnect
    $iterm connect $port_net
    incr moved
}
if {!$moved} {
    puts "no sink of $clock to move"
    exit 1
}
puts "moved $moved sinks of $clock onto its port net"
write_def $::env(BAD_DEF)
