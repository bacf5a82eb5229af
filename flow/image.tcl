source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $build/$::env(TME_STAGE).odb

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
gui::set_display_controls "Nets/Power" visible [info exists ::env(TME_SHOW_GRID)]
gui::set_display_controls "Nets/Ground" visible [info exists ::env(TME_SHOW_GRID)]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 900 $build/$::env(TME_STAGE).png
