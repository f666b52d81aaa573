set top babbler_vlc

# outline
set target_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
set row_grid 2.16
set column_grid 0.432
set track_grid 0.048

# macro arrangement
set macro_clearance 14.0
set lane_channel 25.0
set memory_channel 20.0
set ingress_width 40.0
set writer_width 24.0
set macro_halo 2.0
set mouth_depth 8.0
set lane_master fakeram7_64x256
set header_master fakeram7_128x64
set context_master fakeram_256x64

# pins
set pin_layer_west_east M4
set pin_layer_south M5
set pin_spacing 0.096

# power grid
set rail_width 0.018
set macro_strap_width 0.12
set macro_strap_spacing 0.072
set macro_strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 21.6
set lower_mesh_pitch 10.8
set stack_rows 6

# routing: signals below M8, which with M9 carries the supply mesh; M1 only within the cells
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set route_setup_floor -20.0
set route_time_limit 5400
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# clock tree
set clock_wire_layer M5
set trunk_layers M6-M7
set trunk_root_cell BUFx24_ASAP7_75t_L
set trunk_tap_cell BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_max_skew 30
set trim_cell BUFx12f_ASAP7_75t_L
set clock_tolerance 8.0
set macro_branch_cell BUFx16f_ASAP7_75t_L
set macro_clock_cell BUFx12f_ASAP7_75t_L

# repair after the tree
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
set hold_buffer_percent 10

# ECO stage, limits. Sign-off's timer gives slews on nets that case analysis holds constant, the scan
# enable tree among them, where the router's timer gives none, so the limits are counted and repaired
# with these ports free.
set electrical_free_ports {scan_en test_mode}

# ECO stage, capture pass. Sign-off's extraction puts the clk trunk about 8 ps later at FF than the
# flow's own, which paths inside one tree do not feel and paths between clk and sys_clk do, so the
# pass repairs those against a larger hold uncertainty.
set crossing_hold_uncertainty 20

# scan
set core_chains 16
set register_chains 1
set scan_flop SDFH
set plain_flop DFFHQN

# placement
set place_density 0.60

# a configuration's own settings over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
