# one constraint file read alone beside the views' netlist
foreach name {SDC NETLIST TOP LIBS LEF_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SDC FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(SDC) $::env(NETLIST) $::env(LIBS) $::env(LEF_LIST)] {
    if {![file isfile $path]} {
        puts "SDC FAIL  missing $path"
        exit 1
    }
}
foreach lef $::env(LEF_LIST) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# The caller takes any warning between the two marks as a failure.
puts "sdc read: start $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "SDC FAIL  $::env(SDC): $message"
    exit 1
}
puts "sdc read: end"

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk sys_clk}} {
    puts "SDC FAIL  $::env(SDC): clocks $clocks, not clk and sys_clk"
    exit 1
}
puts "sdc read: clocks $clocks"
