add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 straps that also reach the SRAM pins on M4, and the M8 and M9 mesh with the block pins on M9.
# M8 runs at half the pitch of M9: each M5 strap then meets a stack twice as often, which halves both
# the narrow M5 run to an SRAM pin and the resistance of the six-row stacks that feed it.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $lower_mesh_pitch \
    -offset [expr {$lower_mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default cut arrays of the stacked vias break the kit's via spacing on V6 and above, so the
# connections from M5 to M8 and from M8 to M9 take a wider cut pitch. A stack as tall as the 1.6 um M8
# strap leaves M6 pads over the deck's 0.64 um (M6.W.2), so it keeps to six rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4 join the straps above them
define_pdn_grid -name sram -macro -cells [list $lane_master $header_master $context_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
