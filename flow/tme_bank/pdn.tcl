source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $build/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright straps on M5 and flat straps on M6. The M6
# straps are the partition's supply pins, which the top reaches from M7.
# The upright straps are closer than the arbiter's, because at 4.32 um the
# clock buffers beside the SRAMs dropped 1.0% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro. Upright M5 straps
# at twice the core density cross them, and the core's M6 straps run on top.
set srams [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
if {[llength $srams]} {
  define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_3_pdn
