source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/4_1_cts.odb {slow fast} 1
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# ROUTE
pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Scan enable is released as in the tree stage, so that its paths and the
# shift paths keep their hold repair, and its setup is left to shift. A
# level may leave this repair out (grt_repair 0).
if {![info exists grt_repair] || $grt_repair} {
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_ports scan_out*]
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization [expr {100 * $place_density + 15}]
repair_hold $hold_margin [expr {100 * $place_density + 15}] $port_hold_margin
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/5_1_congestion_final.rpt
}
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 5_1_grt
set stage 5_1_grt
source $root/flow/report.tcl
