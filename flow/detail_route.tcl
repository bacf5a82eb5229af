source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/5_1_grt.odb slow 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# ROUTE
detailed_route \
  -output_drc $build/5_2_route_drc.rpt \
  -or_seed 42 \
  -verbose 1
check_antennas

# The database is written before any extraction, which would drop the
# router's patches.
write_stage 5_2_route
