# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held high so that every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. derates.sdc]

# INTERFACE
# Every port gets half the shift cycle. The top keeps the 500 ps that remain
# after its own 2 ns port budget for the wires to the partition pins.
set candidate_budget 2500
set input_budget 2500
set output_budget 2500
source [file join [file dirname [info script]] ports.sdc]
