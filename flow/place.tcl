source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/3_1_global.odb
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# ELECTRICAL REPAIR
# repair_design leaves nets under case analysis alone, so scan_en is released
# while it runs. Its tree is then built for shift, where it switches.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Held to the placement density, so that repair does not crowd the channels.
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {100 * $place_density + 10}]

# LEGALIZATION
# Legalizing can stretch the scan_en tree past its slew limit, so the
# electrical repair runs once more on the legal placement.
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 3_2_place
set stage 3_2_place
source $root/flow/report.tcl
