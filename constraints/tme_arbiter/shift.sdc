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
# Each chain's end gate passes scan_en to scan_out, a path through the
# partition from one half-cycle port budget to another, which leaves it
# nothing here. Its budget is the top's: 2 ns at each of the top's ports
# leave 970 ps for the top's wires and this partition, and the top's own run
# and flat timing time it whole, through the timing view's arc and the
# netlist. Its setup is therefore not timed here. Hold stays. The end gates
# come with the chains, after placement, so a netlist without them has no
# such path to except.
if {[llength [get_cells -quiet scan_gate_*]]} {
  # scan_en through the chain end gates, budgeted and timed by the top
  set_false_path -setup -from [get_ports scan_en] -to [get_ports scan_out*]
}
