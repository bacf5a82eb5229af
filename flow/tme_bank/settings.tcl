# FLOORPLAN
set utilization 0.56
set aspect 1.2                  ;# core width over height
set growth 0.09                 ;# repair, clock tree and hold buffers still to come (9.6% in trial-1.2 with taps)
set core_margin 1.08
set port_edge west
set sram_channel 12.0           ;# between the pin faces of a pair
set sram_halo 1.0

# ROUTING
set min_layer M2
set max_layer M6
set pin_layer M4
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62
set setup_margin 0
set output_margin 10             ;# ps that repair leaves on output paths beyond their share
set slew_margin 15             ;# percent, so that legalization leaves the limits met
set max_displacement 0          ;# the placer's default

# CLOCK TREE
set clock_min_layer M4
set clock_wire_layer M5         ;# whose resistance estimates the clock wires
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40   ;# um
set clock_gate_cluster_size 10   ;# clock gates and SRAMs on one leaf buffer
set clock_gate_cluster_diameter 30 ;# um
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
