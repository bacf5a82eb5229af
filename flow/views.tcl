source $::env(TME_ROOT)/flow/common.tcl

set view $::env(TME_VIEW)
file mkdir $build/views

# ABSTRACT
# The partition owns every layer up to its top routing layer over its core,
# so the top crosses it only above. The abstract writer merges the
# partition's own wires into obstructions that cover the pins in the margin,
# which leaves the top's router no access point, and windows cut in front of
# each pin were not enough for it either. Its obstructions are replaced by the
# core on each of these layers, so the margin outside the core stays open.
if {$view eq "lef"} {
  read_kit slow
  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
  set lines [list "  OBS"]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    lappend lines "    LAYER [$layer getName] ;"
    lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
      [expr {[$core xMin] / 1e3}] [expr {[$core yMin] / 1e3}] [expr {[$core xMax] / 1e3}] [expr {[$core yMax] / 1e3}]]
  }
  lappend lines "  END"

  write_abstract_lef $build/views/$level.raw.lef
  set channel [open $build/views/$level.raw.lef]
  set text [read $channel]
  close $channel
  set first [string first "\n  OBS\n" $text]
  set last [string first "\n  END\n" $text $first]
  if {$first < 0 || $last < 0} {
    error "views: no obstruction section in the abstract"
  }
  set channel [open $build/views/$level.lef w]
  puts -nonewline $channel "[string range $text 0 $first][join $lines \n][string range $text [expr {$last + 6}] end]"
  close $channel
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
