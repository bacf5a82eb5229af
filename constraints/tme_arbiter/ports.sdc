# DRIVERS AND LOADS
# A timing view is written without the driving cell and the loads, because
# the top times its own driver into the partition pin and its own wires and
# pins on the outputs. The loads are the largest that the top's routed and
# extracted wiring puts on each group in the closing run (closure), rounded
# up: the budgets were missed in flat timing where 10 fF stood for up to
# 24 fF on the decisions, which go to the banks.
if {![info exists ::tme_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 15 [all_outputs]
  set_load 25 [get_ports dec*]
}

# PORT BUDGETS
# The flow repairs the outputs against a share smaller by its own output
# margin, so that the share keeps room in flat timing. Sign-off, the views
# and the hand-off read the share itself.
source /opt/signoff/sdc.tcl
set output_margin [expr {[info exists ::flow_output_margin] ? $::flow_output_margin : 0}]
set outside [at_mean_arrival clk]
set candidates [get_ports cand*]
set others [get_ports {bc_* scan_en}]
set scan_inputs [get_ports scan_in*]
set reset [get_ports rst_n]
set_input_delay  {*}$outside -max $candidate_budget $candidates
set_input_delay  {*}$outside -min 0                 $candidates
set_input_delay  {*}$outside -max $input_budget     [concat $others $scan_inputs $reset]
set_input_delay  {*}$outside -min 0                 $others

# The top's scan inputs and reset arrive before the arbiter's early mean
# clock arrival, by up to 21.0 and 10.4 ps in flat timing (closure-3), so
# their minimum delays are those figures less 10 ps of margin.
set_input_delay  {*}$outside -min -31               $scan_inputs
set_input_delay  {*}$outside -min -21               $reset

# The top's bc_ inputs arrive up to 2.1 ps before the arbiter's early mean
# clock arrival at FF in flat timing (release-1.2c), so their minimum delay
# is -13 ps, as the banks' scan inputs have.
set_input_delay  {*}$outside -min -13               [get_ports bc_*]

set_output_delay {*}$outside -max [expr {$output_budget + $output_margin}] [all_outputs]
set_output_delay {*}$outside -min 0                 [all_outputs]
