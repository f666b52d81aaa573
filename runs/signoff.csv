name,figure,value
babbler_vlc,bench_mb_window_cycles,29989
babbler_vlc,cell_area_um2,13799.5
babbler_vlc,core_area_um2,67371.3
babbler_vlc,core_aspect,1.6
babbler_vlc,die_area_um2,69694.7
babbler_vlc,excepted_endpoints,254
babbler_vlc,exceptions,11
babbler_vlc,hold_slack_ns,0.006974
babbler_vlc,max_delays_ns,1.021
babbler_vlc,period_ns,1.021
babbler_vlc,power_mw,163.893
babbler_vlc,setup_slack_ns,0.02
babbler_vlc,synth_cells,82331
babbler_vlc,timed_endpoints,110607
babbler_vlc,wire_length_um,898043
babbler_vlc_fast,bench_mb_window_cycles,29989
babbler_vlc_fast,cell_area_um2,13837.4
babbler_vlc_fast,core_area_um2,67371.3
babbler_vlc_fast,core_aspect,1.6
babbler_vlc_fast,die_area_um2,69694.7
babbler_vlc_fast,excepted_endpoints,254
babbler_vlc_fast,exceptions,11
babbler_vlc_fast,hold_slack_ns,0.00671
babbler_vlc_fast,max_delays_ns,0.9077
babbler_vlc_fast,period_ns,0.9077
babbler_vlc_fast,power_mw,184.51
babbler_vlc_fast,setup_slack_ns,0.02995
babbler_vlc_fast,synth_cells,82097
babbler_vlc_fast,timed_endpoints,110607
babbler_vlc_fast,wire_length_um,908953
babbler_vlc_lp,bench_mb_window_cycles,29989
babbler_vlc_lp,cell_area_um2,14089.1
babbler_vlc_lp,core_area_um2,67371.3
babbler_vlc_lp,core_aspect,1.6
babbler_vlc_lp,die_area_um2,69694.7
babbler_vlc_lp,excepted_endpoints,254
babbler_vlc_lp,exceptions,11
babbler_vlc_lp,hold_slack_ns,0.006294
babbler_vlc_lp,max_delays_ns,1.021
babbler_vlc_lp,period_ns,1.021
babbler_vlc_lp,power_mw,111.164
babbler_vlc_lp,setup_slack_ns,0.092305
babbler_vlc_lp,synth_cells,82476
babbler_vlc_lp,timed_endpoints,110670
babbler_vlc_lp,wire_length_um,888230
babbler_vlc_lp_mtu,bench_mb_window_cycles,29989
babbler_vlc_lp_mtu,cell_area_um2,14089.1
babbler_vlc_lp_mtu,core_area_um2,67371.3
babbler_vlc_lp_mtu,core_aspect,1.6
babbler_vlc_lp_mtu,die_area_um2,69694.7
babbler_vlc_lp_mtu,excepted_endpoints,254
babbler_vlc_lp_mtu,exceptions,11
babbler_vlc_lp_mtu,hold_slack_ns,0.006101
babbler_vlc_lp_mtu,max_delays_ns,1.021
babbler_vlc_lp_mtu,period_ns,1.021
babbler_vlc_lp_mtu,power_mw,111.164
babbler_vlc_lp_mtu,setup_slack_ns,0.092305
babbler_vlc_lp_mtu,synth_cells,82615
babbler_vlc_lp_mtu,timed_endpoints,110670
babbler_vlc_lp_mtu,wire_length_um,888518
babbler_vlc_nonref,bench_mb_window_cycles,29989
babbler_vlc_nonref,cell_area_um2,13803.3
babbler_vlc_nonref,core_area_um2,67371.3
babbler_vlc_nonref,core_aspect,1.6
babbler_vlc_nonref,die_area_um2,69694.7
babbler_vlc_nonref,excepted_endpoints,254
babbler_vlc_nonref,exceptions,11
babbler_vlc_nonref,hold_slack_ns,0.006976
babbler_vlc_nonref,max_delays_ns,1.021
babbler_vlc_nonref,period_ns,1.021
babbler_vlc_nonref,power_mw,163.898
babbler_vlc_nonref,setup_slack_ns,0.067552
babbler_vlc_nonref,synth_cells,82194
babbler_vlc_nonref,timed_endpoints,110613
babbler_vlc_nonref,wire_length_um,898779
