source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $build/5_5_fill.odb

# HAND-OFF
# The netlist leaves out the cells without logic, so that it serves
# simulation and equivalence.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final_logic.v
