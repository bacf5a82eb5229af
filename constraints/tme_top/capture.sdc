# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Capture runs at speed on clk. test_mode moves the tck flops onto clk, and
# scan enable is off so that the functional paths are timed.
set_case_analysis 1 [get_ports test_mode] ;# tck flops on clk
set_case_analysis 0 [get_ports scan_en]   ;# scan flops take D

set input_budget 400
set output_budget 500
source [file join [file dirname [info script]] scan_modes.sdc]

# SCAN PORTS
# As in functional operation, scan_en is low, so no SI pin is selected and
# every chain's end gate holds its scan_out low. test_mode reaches only the
# clock mux. The partitions' timing views keep their scan arcs for shift,
# and these paths would otherwise be timed here. Hold stays, as in
# functional operation.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk]
set_false_path -setup -to [get_ports scan_out*]
