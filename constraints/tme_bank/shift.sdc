# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# No case analysis on scan_en. It switches in this mode, so its paths to the
# SE pins, the clock gates' test enables and the SRAM enables are timed here
# against its input budget below.

source [file join [file dirname [info script]] .. derates.sdc]

# INTERFACE
# Every port gets half the shift cycle. The top keeps the 500 ps that remain
# after its own 2 ns port budget for the wires to the partition pins.
set input_budget 2500
set output_budget 2500
source [file join [file dirname [info script]] ports.sdc]

# SCAN ENABLE TO SCAN OUT
# Each chain's end gate passes scan_en to scan_out, so these two ports share
# one shift cycle across the partition. Each keeps 2350 ps, which leaves
# 5000 - 30 - 2 x 2350 = 270 ps for the path inside and 290 ps for the top's
# wire to scan_en after the 60 ps allowance.
set_input_delay  {*}$outside -max 2350 [get_ports scan_en]
set_output_delay {*}$outside -max [expr {2350 + $output_margin}] [get_ports scan_out*]
