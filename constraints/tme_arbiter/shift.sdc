# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# No case analysis on scan_en. It switches in this mode, so its paths to the
# SE pins and the clock gates' test enables are timed here against its input
# budget below.

source [file join [file dirname [info script]] .. derates.sdc]

# INTERFACE
# Every port gets half the shift cycle. After its own 2 ns port budget and
# the allowance between the levels, the top keeps 440 ps for its wire to an
# input and 460 ps from an output.
set candidate_budget 2500
set input_budget 2500
set output_budget 2500
source [file join [file dirname [info script]] ports.sdc]

# SCAN ENABLE TO SCAN OUT
# Each chain's end gate passes scan_en to scan_out, so these two ports share
# one shift cycle across the partition. scan_out keeps 2200 ps, which leaves
# 5000 - 30 - 2500 - 2200 = 270 ps for the path inside and 160 ps for the
# top's wire from the pin after the 40 ps allowance.
set_output_delay {*}$outside -max [expr {2200 + $output_margin}] [get_ports scan_out*]
