# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Every chain shifts on clk, since test_mode moves the tck flops onto clk.
# scan_en has no case analysis. It switches in this mode, so its paths to the
# SE pins, the clock gates' test enables and the SRAM enables are timed here
# against the 2 ns port budget, and so are the functional paths at 5 ns.
set_case_analysis 1 [get_ports test_mode] ;# tck flops on clk

set input_budget 2000
set output_budget 2000
source [file join [file dirname [info script]] scan_modes.sdc]
