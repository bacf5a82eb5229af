source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/5_2_route.odb slow 1

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
write_stage 5_3_fill
estimate_parasitics -placement
set stage 5_3_fill
source $root/flow/report.tcl
