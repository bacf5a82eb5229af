# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Capture runs at speed with scan enable off, so that the functional paths
# into every scan flop are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. derates.sdc]

# INTERFACE
set input_budget 650
set output_budget 830
source [file join [file dirname [info script]] ports.sdc]
