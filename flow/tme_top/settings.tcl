# FLOORPLAN
set aspect 2.0                  ;# die width over height
set channel 10.0                ;# between the banks of a pair
set core_margin 5.0
set partition_halo 1.0
set region_strip 10.0           ;# um between the regions and the column sides and die edges, for port and repair buffers

# ROUTING
set min_layer M2
set max_layer M7
set side_pin_layer M4           ;# west edge
set end_pin_layer M5            ;# north and south edges
set supply_pin_layer M9

# PLACEMENT
set place_density 0.62
set setup_margin 0
set slew_margin 30             ;# percent: estimates read up to 26% under the extracted slew on long nets
set max_displacement {100 60}   ;# um, for buffers that repair puts inside a region

# CLOCK TREE
# Estimated at M5's resistance, the top's clock read 45 ps slow at its
# registers and 14 to 38 ps slow at the partition pins against the
# extraction, so the partitions came 4 to 42 ps late. At M7's the error is
# 12 ps at most.
set clock_min_layer M4
set clock_wire_layer M7
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40   ;# um
set gate_fanout 12             ;# registers on one clock gate copy
set gate_cell ICGx3_ASAP7_75t_R
set gate_buffer BUFx6f_ASAP7_75t_L
set clock_tree_nets {clk tck test_clk}
set balanced_clocks {clk}
set partition_masters {tme_bank tme_arbiter}
set partition_clock_wire 100   ;# um between repeaters on the clock nets that the tree builder leaves
set partition_branch_buffer BUFx16f_ASAP7_75t_L
# um between repeaters on a partition's clock branch, up to the clock net
# repair's wire limit. On release-1.2's extraction each BUFx16f stage took
# 26 ps at SS with its own input beside it and 30 to 32 ps over a 54 um leg,
# so the cells and not the wire made the branch's delay: u_bank0's six
# repeaters took 187 ps of its 265 ps from the clk port. At 100 um the
# north banks take four and the latest partition came 30 ps earlier at the
# tree stage (436.4 ps against 466.7 on release-1.2's placement).
set partition_branch_step 100
set partition_clearance 10     ;# um between a clock branch and any partition, the width of the port buffer strips
set partition_access 12        ;# um from a partition's clk pin to the end of its branch
set fast_share 0.63             ;# a tree cell's delay at the fast corner over the slow one
set balance_target 440         ;# ps at the slow corner, or the latest partition's registers where later
set balance_before_gates 1      ;# delay for gated registers in front of their gate
set balance_buffer BUFx8_ASAP7_75t_L
set balance_step 25             ;# ps, one balance buffer on a short leaf net
# SLVT chain cells slow down from FF to SS as the partitions' trees do (FF
# over SS 0.63 in the Liberty tables, LVT 0.57).
set register_delay_buffer BUFx16f_ASAP7_75t_SL
set register_delay_late 40      ;# ps that the latest leaf net may come after balance_target once the chain is in
set register_delay_share 0.95   ;# of the leaf nets, in arrival, that the chain keeps within register_delay_late
set partition_delay_buffer BUFx12f_ASAP7_75t_SL
set partition_delay_step 13.5   ;# ps at SS, one delay buffer in front of a partition's clk pin
set hold_margin 5               ;# ps on paths between the level's own registers
set port_hold_margin 15         ;# ps on port and partition pin paths, for the few ps that flat timing loses at the top

# ROUTING STAGES
set routing_adjustment 0.3      ;# share of each layer's tracks held back from global routing
set eco_rounds 2                ;# change rounds, each on the extraction of the routing before it
set eco_hold_margin 10          ;# ps after the first round: the last reroute took 9 ps of hold
