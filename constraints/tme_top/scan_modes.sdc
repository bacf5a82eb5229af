source [file join [file dirname [info script]] .. derates.sdc]
source [file join [file dirname [info script]] sram.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# tck is an ordinary input here, since the tck flops run on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay  {*}$core -max $input_budget  [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0              [all_inputs -no_clocks]
set_output_delay {*}$core -max $output_budget [all_outputs]
set_output_delay {*}$core -min 0              [all_outputs]
