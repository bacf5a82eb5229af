source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/5_4_leakage.odb slow 1

# FILL
# Each threshold voltage has its own implant, so each needs its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
write_stage 5_5_fill
estimate_parasitics -placement
set stage 5_5_fill
source $root/flow/report.tcl
