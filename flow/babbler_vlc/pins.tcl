# A configuration that keeps another release's pins (PIN_TABLE, a pin table of the views) places each
# pin where that table has it, since the placer of the pins follows the netlist.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set pin_table $::env(PIN_TABLE)
    set file [open $pin_table]
    set placed 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(west|east|south|north) +[0-9]+ +``([^`]+)`` +[a-z]+ +(M[0-9]) +([0-9.]+) +([0-9.]+)} $line \
                -> edge pin layer x y]} {
            place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
            incr placed
        }
    }
    close $file
    set signals [llength [lsearch -all -inline -not -regexp [port_names {.}] {^(VDD|VSS)$}]]
    if {$placed != $signals} {
        error "pins: $pin_table places $placed pins, the design has $signals"
    }
    return
}

# openings in the south bank row, nearest the middle of the edge first
set south_cells [expr {$lanes - $north_lanes}]
set south_row_end [expr {[lindex $lane_x [expr {$south_cells - 1}] 1] + $bank_width}]
set openings {}
for {set cell 0} {$cell < $south_cells} {incr cell} {
    lassign [lindex $lane_x $cell] west east
    lappend openings [list [expr {$west + $bank_width}] $east]
    if {$cell + 1 < $south_cells} {
        lappend openings [list [expr {$east + $bank_width}] [lindex $lane_x [expr {$cell + 1}] 0]]
    }
}
set middle [expr {$core_width / 2}]
set openings [lsort -real -index 0 [lmap opening $openings {
    lassign $opening x0 x1
    list [expr {abs(($x0 + $x1) / 2 - $middle)}] [expr {$x0 + $core_margin}] [expr {$x1 + $core_margin}]
}]]

# core clock in the opening nearest the middle
lassign [lindex $openings 0] distance clock_x0 clock_x1
place_pin -pin_name clk -layer $pin_layer_south -location [list [expr {($clock_x0 + $clock_x1) / 2}] 0] -force_to_die_boundary

# quantizer on the west edge and stream on the east edge, both within the middle band
set band_y0 [expr {$core_margin + $band_bottom + $macro_halo}]
set band_y1 [expr {$core_margin + $band_top - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {^q_}] -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [port_names {^m_axis_}] -region right:$band_y0-$band_y1

# resets, test controls and core scan chains beside the clock
lassign [lindex $openings 1] distance test_x0 test_x1
set test_pins [concat [port_names {^(rst_n|scan_en|test_mode)$}] \
    [port_names {^scan_(in|out)\[([0-9]|1[0-5])\]$}]]
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$test_x0 + 1}]-[expr {$test_x1 - 1}]

# register port, its clock, reset and scan chain on the south edge east of the bank row
set register_x0 [expr {$core_margin + $south_row_end + $macro_halo}]
set register_x1 [expr {$core_margin + $core_width - $macro_halo}]
set register_pins [concat [port_names {^cfg_}] [port_names {^(sys_clk|sys_rst_n)$}] [port_names {^scan_(in|out)\[16\]$}]]
set_io_pin_constraint -pin_names $register_pins -region bottom:$register_x0-$register_x1

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_south -min_distance $pin_spacing
