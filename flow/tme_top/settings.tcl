# FLOORPLAN
set aspect 2.0                  ;# die width over height
set channel 10.0                ;# between the banks of a pair
set core_margin 5.0
set partition_halo 1.0

# ROUTING
set min_layer M2
set max_layer M7
set side_pin_layer M4           ;# west edge
set end_pin_layer M5            ;# north and south edges
set supply_pin_layer M9

# PLACEMENT
set place_density 0.62
set setup_margin 0
set slew_margin 15             ;# percent, so that legalization leaves the limits met
set max_displacement {100 60}   ;# um, for buffers that repair puts inside a region
