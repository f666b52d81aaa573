set clk_period 10000
set sys_clk_period 10000
set core_period 907.7

# Scan capture: every scan flop takes its functional input, the clock gates follow their functional
# enables, and the resets act without their synchronizers. Both clocks are pulsed by the one test
# clock, so the paths between them are timed as paths of one clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set test_clock_shared 1

source constraints/babbler_vlc.sdc
