source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $build/6_final.odb

# Cells and macros only, at 600 pixels, so that the record's picture stays small
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -area $area -width 600 $build/6_final_picture.png
