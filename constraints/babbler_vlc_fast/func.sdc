set clk_period 907.7
set core_period 907.7
set sys_clk_period 5000

# Functional mode: scan shift is off and both resets go through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/babbler_vlc.sdc
