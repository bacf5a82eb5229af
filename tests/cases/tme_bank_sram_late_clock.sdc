source [file join $::env(TME_ROOT) constraints tme_bank func.sdc]

# SRAM CLOCKS
# Every SRAM clock arrives 700 ps after the registers' clock, so the read
# paths out of the SRAMs lose that much slack.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_clock_latency 700 [get_pins -of_objects $srams -filter "name == clk"]
