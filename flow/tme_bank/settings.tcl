# FLOORPLAN
set utilization 0.56
set aspect 1.2                  ;# core width over height
set growth 0.10                 ;# repair, clock tree and hold buffers still to come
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
set slew_margin 15             ;# percent, so that legalization leaves the limits met
set max_displacement 0          ;# the placer's default
