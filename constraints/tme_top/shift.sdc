# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Every chain shifts on clk: test_mode moves the tck flops onto clk, and scan
# enable is held high.
set_case_analysis 1 [get_ports test_mode] ;# tck flops on clk
set_case_analysis 1 [get_ports scan_en]   ;# scan flops take SI

set input_budget 2000
set output_budget 2000
source [file join [file dirname [info script]] scan_modes.sdc]
