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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set candidates [get_ports cand*]
set others [get_ports {bc_* rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -max $candidate_budget $candidates
set_input_delay  {*}$outside -min 0                 $candidates
set_input_delay  {*}$outside -max $input_budget     $others
set_input_delay  {*}$outside -min 0                 $others
set_output_delay {*}$outside -max $output_budget    [all_outputs]
set_output_delay {*}$outside -min 0                 [all_outputs]
