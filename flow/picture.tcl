source $::env(TME_ROOT)/flow/common.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]

# SUPPLY AND PHYSICAL CELLS
# The grid, the fillers and the taps would cover the cells and the signal
# wires, so they are left out at every level.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Misc/Regions" visible false

# LAYERS
# The top shows every layer that it routes on. A partition's wiring below M5
# covers its cells completely at this size, so only M5 and M6 are drawn.
set lowest [expr {$level eq "tme_top" ? "M1" : "M5"}]
set shown 0
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  if {$name eq $lowest} {
    set shown 1
  }
  gui::set_display_controls "Layers/$name" visible [expr {$shown && $name ne "V$max_layer"}]
  if {$name eq $max_layer} {
    set shown 0
  }
}

# TOP CELLS
# The top's cells are narrower than a pixel here and are drawn only as
# highlights, in magenta, which no routing layer uses.
if {$level eq "tme_top"} {
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    gui::highlight_inst [$inst getName] 3
  }
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -width [expr {$level eq "tme_top" ? 800 : 600}] $build/6_final_picture.png
