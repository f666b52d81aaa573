set clk_period 10000
set sys_clk_period 10000
set core_period 907.7

# Scan shift: every scan flop takes its scan input, clock gates are held open, and the resets act
# without their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/babbler_vlc.sdc
