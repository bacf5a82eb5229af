# FLOORPLAN
set utilization 0.62
set aspect 1.0                  ;# core width over height
set growth 0.08                 ;# repair, clock tree and hold buffers still to come (8.2% in release-1.2)
set core_margin 1.08

# ROUTING
set min_layer M2
set max_layer M6
set side_pin_layer M4           ;# west and east edges
set end_pin_layer M3            ;# north and south edges, clear of the M5 straps
set supply_pin_layer M6

# PLACEMENT
set place_density 0.68
set setup_margin 20             ;# ps, for the candidate paths that lose about 40 ps to routed wires
set output_margin 10             ;# ps that repair leaves on output paths beyond their share
set slew_margin 15             ;# percent, so that legalization leaves the limits met
set max_displacement 0          ;# the placer's default
set pull_output_registers 1
set pull_share 0.5              ;# of the way from an output register to its port buffer

# CLOCK TREE
set clock_min_layer M4
set clock_wire_layer M5         ;# whose resistance estimates the clock wires
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40   ;# um
set gate_fanout 12             ;# registers on one clock gate copy
set gate_cell ICGx3_ASAP7_75t_R
set gate_buffer BUFx6f_ASAP7_75t_L
set clock_tree_nets {clk}
set balanced_clocks {clk}
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 15             ;# ps, one balance buffer on a short leaf net
set hold_margin 5               ;# ps on paths between the level's own registers and SRAMs
set port_hold_margin 15         ;# ps on port paths, for the few ps that flat timing loses at the top

# ROUTING STAGES
set routing_adjustment 0.3      ;# share of each layer's tracks held back from global routing
set eco_rounds 2                ;# the second repairs hold after the first's clock driver copies are routed
