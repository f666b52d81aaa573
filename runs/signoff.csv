name,figure,value
babbler_vlc,bench_mb_window_cycles,29989
babbler_vlc,cell_area_um2,13824.8
babbler_vlc,core_area_um2,67371.3
babbler_vlc,core_aspect,1.6
babbler_vlc,die_area_um2,69694.7
babbler_vlc,excepted_endpoints,254
babbler_vlc,exceptions,11
babbler_vlc,hold_slack_ns,0.008712
babbler_vlc,max_delays_ns,1.021
babbler_vlc,period_ns,1.021
babbler_vlc,power_mw,163.949
babbler_vlc,setup_slack_ns,0.05373
babbler_vlc,synth_cells,83031
babbler_vlc,timed_endpoints,110607
babbler_vlc,wire_length_um,893959
babbler_vlc_fast,bench_mb_window_cycles,29989
babbler_vlc_fast,cell_area_um2,14011
babbler_vlc_fast,core_area_um2,67371.3
babbler_vlc_fast,core_aspect,1.6
babbler_vlc_fast,die_area_um2,69694.7
babbler_vlc_fast,excepted_endpoints,254
babbler_vlc_fast,exceptions,11
babbler_vlc_fast,hold_slack_ns,0.00564
babbler_vlc_fast,max_delays_ns,0.9077
babbler_vlc_fast,period_ns,0.9077
babbler_vlc_fast,power_mw,184.797
babbler_vlc_fast,setup_slack_ns,0.054492
babbler_vlc_fast,synth_cells,82169
babbler_vlc_fast,timed_endpoints,110607
babbler_vlc_fast,wire_length_um,908162
babbler_vlc_lp,bench_mb_window_cycles,29989
babbler_vlc_lp,cell_area_um2,14075.1
babbler_vlc_lp,core_area_um2,67371.3
babbler_vlc_lp,core_aspect,1.6
babbler_vlc_lp,die_area_um2,69694.7
babbler_vlc_lp,excepted_endpoints,254
babbler_vlc_lp,exceptions,11
babbler_vlc_lp,hold_slack_ns,0.004617
babbler_vlc_lp,max_delays_ns,1.021
babbler_vlc_lp,period_ns,1.021
babbler_vlc_lp,power_mw,111.088
babbler_vlc_lp,setup_slack_ns,0.062288
babbler_vlc_lp,synth_cells,82815
babbler_vlc_lp,timed_endpoints,110670
babbler_vlc_lp,wire_length_um,919576
babbler_vlc_lp_mtu,bench_mb_window_cycles,29989
babbler_vlc_lp_mtu,cell_area_um2,14075.1
babbler_vlc_lp_mtu,core_area_um2,67371.3
babbler_vlc_lp_mtu,core_aspect,1.6
babbler_vlc_lp_mtu,die_area_um2,69694.7
babbler_vlc_lp_mtu,excepted_endpoints,254
babbler_vlc_lp_mtu,exceptions,11
babbler_vlc_lp_mtu,hold_slack_ns,0.00518
babbler_vlc_lp_mtu,max_delays_ns,1.021
babbler_vlc_lp_mtu,period_ns,1.021
babbler_vlc_lp_mtu,power_mw,111.088
babbler_vlc_lp_mtu,setup_slack_ns,0.062288
babbler_vlc_lp_mtu,synth_cells,82369
babbler_vlc_lp_mtu,timed_endpoints,110670
babbler_vlc_lp_mtu,wire_length_um,919753
babbler_vlc_nonref,bench_mb_window_cycles,29989
babbler_vlc_nonref,cell_area_um2,13828.4
babbler_vlc_nonref,core_area_um2,67371.3
babbler_vlc_nonref,core_aspect,1.6
babbler_vlc_nonref,die_area_um2,69694.7
babbler_vlc_nonref,excepted_endpoints,254
babbler_vlc_nonref,exceptions,11
babbler_vlc_nonref,hold_slack_ns,0.008712
babbler_vlc_nonref,max_delays_ns,1.021
babbler_vlc_nonref,period_ns,1.021
babbler_vlc_nonref,power_mw,163.956
babbler_vlc_nonref,setup_slack_ns,0.051868
babbler_vlc_nonref,synth_cells,83419
babbler_vlc_nonref,timed_endpoints,110613
babbler_vlc_nonref,wire_length_um,895400
