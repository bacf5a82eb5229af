source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/2_3_pdn.odb
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level. Each load
# gets its own, placed beside it.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer
# by hand.
buffer_ports
set scan_en [get_nets -quiet [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port \
  -load_pins [get_pins -of_objects $scan_en -filter "direction == input"]

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global
