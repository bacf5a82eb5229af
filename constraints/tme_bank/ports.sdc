# SRAM DERATE
# fakeram_256x128 has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# A timing view is written without the driving cell and the loads, because
# the top times its own driver into the partition pin and its own wires and
# pins on the outputs. The loads are the largest that the top's routed and
# extracted wiring puts on each group in the closing run (closure), rounded
# up: the budgets were missed in flat timing where 10 fF stood for up to
# 25 fF.
if {![info exists ::tme_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 25 [all_outputs]
}

# PORT BUDGETS
# The flow repairs the outputs against a share smaller by its own output
# margin, so that the share keeps room in flat timing. Sign-off, the views
# and the hand-off read the share itself.
source /opt/signoff/sdc.tcl
set output_margin [expr {[info exists ::flow_output_margin] ? $::flow_output_margin : 0}]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $input_budget  [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0              [all_inputs -no_clocks]

# The top's scan inputs reach u_bank3 up to 2.6 ps before the bank's early
# mean clock arrival at FF in flat timing (trial-1.2), so their minimum
# delay is that figure less 10 ps of margin, as the arbiter's are.
set_input_delay  {*}$outside -min -13            [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$output_budget + $output_margin}] [all_outputs]
set_output_delay {*}$outside -min 0              [all_outputs]
