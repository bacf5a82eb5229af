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
# At the top, scan_en also reaches scan_out through each partition's chain
# end gates, in the 970 ps that 2 ns at each port leave in shift, and the
# flow repairs scan_en for hold only. On one net with the top's own SE pins,
# slew repair would leave the partitions' pins at the ends of its buffer
# chains, too late for that path, so they get a branch of their own from
# the port, which the later repairs buffer apart from the top's scan flops
# and clock gates.
set partition_enables [get_pins -quiet {u_bank*/scan_en u_arbiter/scan_en}]
if {[llength $partition_enables]} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name scan_en_partitions \
    -load_pins $partition_enables
}
set scan_en_loads {}
foreach pin [get_pins -of_objects $scan_en -filter "direction == input"] {
  if {![string match scan_en_partitions* [get_full_name $pin]]} {
    lappend scan_en_loads $pin
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -load_pins $scan_en_loads

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global
