source $::env(TME_ROOT)/flow/common.tcl

set view $::env(TME_VIEW)
file mkdir $build/views

# ABSTRACT
# The partition owns every layer up to its top routing layer over its whole
# die, margin included, because its own router runs wires there. The top
# reaches each pin from outside the die on the pin's layer, through a window
# in the obstruction around the pin. The top's router takes the obstruction
# for wide metal, which needs 72 nm of space on M4 and M5, so the window
# leaves that much beside the pin. The abstract writer's own obstructions
# merge the partition's wires with the pins, which leaves the top's router no
# access point, so they are replaced.
set window_side 72              ;# nm beside the pin
set window_depth 96             ;# nm beyond the pin's inner end

proc pin_windows {block layer} {
  set name [$layer getName]
  set side $::window_side
  set depth $::window_depth
  set die [$block getDieArea]
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $name} continue
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
          lappend windows [list [expr {$x0 == [$die xMin] ? $x0 : $x0 - $depth}] [expr {$y0 - $side}] \
            [expr {$x1 == [$die xMax] ? $x1 : $x1 + $depth}] [expr {$y1 + $side}]]
        } else {
          lappend windows [list [expr {$x0 - $side}] [expr {$y0 == [$die yMin] ? $y0 : $y0 - $depth}] \
            [expr {$x1 + $side}] [expr {$y1 == [$die yMax] ? $y1 : $y1 + $depth}]]
        }
      }
    }
  }
  return $windows
}

# The die less the windows, as columns between the windows' x edges, each
# column cut at the windows that span it. Equal neighbouring columns merge.
proc obstruction_rects {die windows} {
  set xs [list [$die xMin] [$die xMax]]
  foreach window $windows {
    lappend xs [lindex $window 0] [lindex $window 2]
  }
  set xs [lsort -integer -unique $xs]
  set columns {}
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set left [lindex $xs $index]
    set right [lindex $xs [expr {$index + 1}]]
    set cuts {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend cuts [list $y0 $y1]
      }
    }
    set spans {}
    set bottom [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y0 y1
      if {$y0 > $bottom} {
        lappend spans [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend spans [list $bottom [$die yMax]]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $spans && [lindex $columns end 1] == $left} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $spans]
    }
  }
  set rects {}
  foreach column $columns {
    lassign $column left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

if {$view eq "lef"} {
  read_kit slow
  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  # A level with power straps above its routing layers, as the top has on
  # M8, obstructs those too, up to the layer below its supply pins.
  set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
  set top_level [expr {max($top_level, [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel] - 1)}]
  set lines [list "  OBS"]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    lappend lines "    LAYER [$layer getName] ;"
    foreach rect [obstruction_rects $die [pin_windows $block $layer]] {
      lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / 1e3}}]]
    }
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
# into the pin once. Scan enable is left free, so that the view keeps the
# shift arcs (scan_in and scan_en setup and hold, clk and scan_en to
# scan_out) that the top times in shift mode and that place scan_out in the
# clk domain.
read_kit $view
read_db $build/6_final.odb
set ::tme_timing_view 1
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${level}_$view.spef

# The extraction stays in the database until it is read back, and a view
# written without it had no wire delay inside the partition.
read_spef $build/views/${level}_$view.spef
write_timing_model -library_name ${level}_$view -cell_name $level $build/views/${level}_$view.lib

# INPUT TRANSITION LIMIT
# The model gives the inputs no transition limit, so the top never repaired
# its wires into them (678 ps at u_bank0/bist_addr[4] in fourth-pass). Each
# input takes the cells' own limit.
set input_transition_limit 320  ;# ps, default_max_transition of the kit's cells
set channel [open $build/views/${level}_$view.lib]
set text [read $channel]
close $channel
set count [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $input_transition_limit;" text]
if {$count == 0} {
  error "views: no input pin in the timing model"
}
set channel [open $build/views/${level}_$view.lib w]
puts -nonewline $channel $text
close $channel

# INSERTION
# The mean arrival of clk at the partition's registers at this corner, in
# ps, against which the top balances the partition's clk pin. The Liberty
# view's clock tree path is no mean and leaves out the derates.
set arrivals {}
foreach {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock ne "clk"} continue
  dict for {pin corners} $pins {
    lappend arrivals [lindex [dict values $corners] 0]
  }
}
if {![llength $arrivals]} {
  error "views: no register is clocked by clk"
}
set channel [open $build/views/${level}_$view.insertion w]
puts $channel [format "%.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e12}]]
close $channel

# REGISTERS
# The number of registers behind the partition's clk pin, with which the top
# weighs the partition's mean in the flat design's mean.
set channel [open $build/views/${level}_$view.registers w]
puts $channel [llength $arrivals]
close $channel

# CLOCK TREE PATH
# The model writer picks the earliest and the latest sink of each clock with
# a partition's own clock tree path added to its pin, but writes the arrival
# at the picked pin alone, so at the top a partition's tree drops out of the
# arc and min can exceed max. There the arcs are written again from the whole
# latency, without the derates, as the writer leaves them out of every other
# arc. A partition holds no such pin and keeps the writer's arcs.
if {$level eq "tme_top"} {
  unset_timing_derate
  set tree_paths {}
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    foreach {- clock_edge end_edge} [regexp -all -inline -line {^(rise|fall) -> (rise|fall)$} $report] \
            {- early late} [regexp -all -inline -line {^\s*(\S+)\s+(\S+) latency$} $report] {
      dict set tree_paths $port $clock_edge,$end_edge [dict create min $early max $late]
    }
  }

  set channel [open $build/views/${level}_$view.lib]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set count 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    regexp {timing_sense : (\w+);} $line -> sense
    regexp {timing_type : (\w+);} $line -> type
    regexp {cell_(rise|fall)\(} $line -> end_edge
    if {![regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} continue
    if {![regexp {^(min|max)_clock_tree_path$} $type -> side] || ![dict exists $tree_paths $pin]} continue
    set clock_edge [expr {$sense eq "negative_unate" ? [dict get {rise fall fall rise} $end_edge] : $end_edge}]
    if {![dict exists $tree_paths $pin $clock_edge,$end_edge]} {
      error "views: no $clock_edge to $end_edge latency for $pin"
    }
    lset lines $index $head[dict get $tree_paths $pin $clock_edge,$end_edge $side]$tail
    incr count
  }
  if {$count == 0} {
    error "views: no clock tree path in the timing model"
  }
  set channel [open $build/views/${level}_$view.lib w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
