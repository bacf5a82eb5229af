source $::env(TME_ROOT)/flow/common.tcl

set view $::env(TME_VIEW)
file mkdir $build/views

# ABSTRACT
# The partition owns every layer up to its top routing layer over its core,
# so the top crosses it only above. The pins lie in the margin outside the
# core and stay open.
if {$view eq "lef"} {
  read_kit slow
  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $build/views/$level.lef
  exit
}

# TIMING VIEW
# Written without the driving cell, so that the top's own driver is timed
# into the pin once.
read_kit $view
read_db $build/6_final.odb
set ::tme_timing_view 1
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${level}_$view.spef
write_timing_model -library_name ${level}_$view -cell_name $level $build/views/${level}_$view.lib
