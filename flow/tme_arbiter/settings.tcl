# FLOORPLAN
set utilization 0.62
set aspect 1.0                  ;# core width over height
set growth 0.10                 ;# repair, clock tree and hold buffers still to come
set core_margin 1.08

# ROUTING
set min_layer M2
set max_layer M6
set side_pin_layer M4           ;# west and east edges
set end_pin_layer M3            ;# north and south edges, clear of the M5 straps
set supply_pin_layer M6

# PLACEMENT
set place_density 0.68
set setup_margin 0
set slew_margin 15             ;# percent, so that legalization leaves the limits met
set max_displacement 0          ;# the placer's default
