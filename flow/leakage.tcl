source $::env(TME_ROOT)/flow/common.tcl

# The routed database is timed on its own extraction at the three corners,
# as in the change stage. The three flavours of a cell differ only in their
# implant layers, so the wires and pins that the extraction reads are the
# same after the swaps and one extraction serves the whole stage.
read_kit {slow typical fast}
read_db $build/5_3_eco.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
extract 5_4_leakage

flow_margins
read_sdc $root/constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# FLOORS
# The setup and hold floors that the change stage also repairs to (flow/
# common.tcl, signoff_floors). On release-1.1b's databases this stage's
# timing read at most 0.48 ps above sign-off for setup at any endpoint (bank)
# and 0.11 ps for hold at any endpoint within 20 ps of the worst, so a path
# through a swapped cell keeps a guard of 1 ps above the figure. An endpoint
# that starts under its floor may lose no more than the tolerance, which
# leaves the sign-off figures as they read at 0.1 ps (the bank's worst
# endpoint signed off at 3.178 ps).
lassign [signoff_floors] floor(max) floor(min)
set tolerance 0.02              ;# ps

# An output of a partition is timed here against its share less the flow's
# output margin, which must stay met. Sign-off reads the share itself, so
# there the output has the margin more than here.
set output_floor [expr {max($::slack_guard, $floor(max) - $flow_output_margin)}]

proc endpoint_floor {pin side} {
  return [expr {$side eq "max" && [$pin is_top_level_port] ? $::output_floor : $::floor($side)}]
}

# TIMING QUERIES
# Worst slack at one corner
proc worst_slack {side corner} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "leakage: no timed path at the $corner corner"
  }
  return $worst
}

# Endpoint slacks
proc endpoint_slacks {side {corner ""} {limit ""}} {
  set options [list -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  if {$limit ne ""} {
    lappend options -slack_max $limit
  }
  set slacks [dict create]
  foreach end [sta::find_timing_paths {*}$options] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Pins over a slew or capacitance limit
proc limit_pins {} {
  set pins [dict create]
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
    return $pins
  }
  foreach corner {slow typical fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {[string match "*(VIOLATED)*" $line]} {
        dict set pins [lindex $line 0] 1
      }
    }
  }
  if {![dict size $pins]} {
    error "leakage: the limit report names no pin over its limit"
  }
  return $pins
}

# Typical corner, default activity, in W
proc typical_power {} {
  sta::redirect_string_begin
  report_power -corner typical
  set report [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    error "leakage: no total in the power report"
  }
  return [list $leakage $total]
}

# Cells by flavour, without taps
proc flavour_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# CELLS
# Nothing on a clock net is swapped, apart from a register's own clock pin:
# the tree's buffers, gates, delay and balance buffers and the partitions'
# branch repeaters keep the delays that the tree stage balanced. A register
# can be swapped, because its timing is judged here like any other cell's,
# the lower clock pin load of its slower twin included.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

# Database net of a pin
proc pin_net {pin} {
  set net [$pin net]
  return [expr {$net eq "NULL" ? "NULL" : [sta::sta_to_db_net $net]}]
}

# Clock net test
proc on_clock_net {pin} {
  set net [pin_net $pin]
  return [expr {$net ne "NULL" && ([dict exists $::clock_nets [$net getName]] || [$net getSigType] eq "CLOCK")}]
}

# The registers on tck and the logic into and out of them are timed at
# 20 ns in functional operation but at clk's period in capture, where
# test_mode puts them on clk, so they stay as they are.
set test_cells [dict create]
if {[llength [get_clocks -quiet tck]]} {
  set test_registers [all_registers -clock [get_clocks tck]]
  set cone [concat $test_registers \
    [get_fanin -flat -only_cells -to [all_registers -data_pins -clock [get_clocks tck]]] \
    [get_fanout -flat -only_cells -from [all_registers -output_pins -clock [get_clocks tck]]]]
  foreach cell $cone {
    dict set test_cells [get_full_name $cell] 1
  }
}

set kept [dict create clock 0 test 0 untouchable 0]
set candidates {}
set registers_on [dict create]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [get_full_name $inst]
  set db($name) $db_inst
  set master [$db_inst getMaster]
  if {[$master isBlock] || ![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavour]} continue
  if {$flavour eq "R" || [regexp {^(TAPCELL|FILLER)} $base]} continue
  if {[string match ICG* $base]} {
    dict incr kept clock
    continue
  }
  if {[$db_inst isDoNotTouch]} {
    dict incr kept untouchable
    continue
  }
  set signal_pins {}
  set clocked 0
  set clock_net ""
  set pin_iterator [$inst pin_iterator]
  while {[$pin_iterator has_next]} {
    set pin [$pin_iterator next]
    if {[$pin is_pwr_gnd]} continue
    if {[on_clock_net $pin]} {
      if {[dict exists $register_clock_pins [get_full_name $pin]]} {
        set clock_pin($name) $pin
        set clock_net [[pin_net $pin] getName]
      } else {
        set clocked 1
      }
    }
    lappend signal_pins $pin
  }
  $pin_iterator finish
  if {$clocked} {
    dict incr kept clock
    continue
  }
  if {[dict exists $test_cells $name]} {
    dict incr kept test
    continue
  }

  # An SLVT cell needs both slower twins, an LVT cell its RVT one.
  foreach twin_flavour [dict get {SL {SL L R} L {L R}} $flavour] {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$twin_flavour]
    if {$twin eq "NULL"} {
      error "leakage: $name ([$master getName]) has no ${base}_ASAP7_75t_$twin_flavour"
    }
    set masters($name,$twin_flavour) $twin
  }
  set pins($name) $signal_pins
  set now($name) $flavour
  set first($name) $flavour
  if {$clock_net ne ""} {
    dict lappend registers_on $clock_net $name
  }
  lappend candidates $name
}
puts "leakage: [llength $candidates] SLVT and LVT cells to try, kept: [join [lmap {key value} $kept {list $key $value}] {, }]"

# SWAP AND MEASURE
proc swap {name flavour} {
  $::db($name) swapMaster $::masters($name,$flavour)
  set ::now($name) $flavour
}

# Worst setup slack (ps) through the cell, or empty where no path is timed.
proc cell_slack {name} {
  set worst ""
  foreach pin $::pins($name) {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Latest arrival at a pin in ps
proc arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

# Late delay (ps) of the cell on its latest path: from the clock pin of a
# register, else from the latest input that comes before the output.
proc cell_delay {name} {
  set inputs {}
  set outputs {}
  foreach pin $::pins($name) {
    set time [arrival $pin]
    if {$time eq ""} continue
    if {[sta::pin_direction $pin] eq "output"} {
      lappend outputs $time
    } elseif {![info exists ::clock_pin($name)] || $pin eq $::clock_pin($name)} {
      lappend inputs $time
    }
  }
  set delay 0.0
  foreach output $outputs {
    set before [lmap input $inputs {expr {$input <= $output ? $input : [continue]}}]
    if {[llength $before]} {
      set delay [expr {max($delay, $output - [tcl::mathfunc::max {*}$before])}]
    }
  }
  return $delay
}

# MISSES
# A miss is an endpoint under its floor (or under its own slack where it
# started under the floor), a swapped cell with a path under the setup
# floor, or a pin over its slew or capacitance limit that was not over it
# before. Up to 20 paths are taken to each endpoint, since many paths
# converge on the tournament's registers. A path is kept as its pins,
# because OpenSTA frees the path ends of one search at the next.
proc misses {} {
  set found {}
  foreach side {max min} {
    set targets {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $::floor($side)] {
      set pin [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      set target [endpoint_floor [$end pin] $side]
      if {[dict exists $::under_floor($side) $pin]} {
        set target [expr {min($target, [dict get $::under_floor($side) $pin])}]
      }
      if {$slack < $target - $::tolerance} {
        lappend targets [$end pin] $target
      }
    }
    foreach {pin target} $targets {
      foreach end [sta::find_timing_paths -path_delay $side -to $pin -group_path_count 20 -endpoint_path_count 20 -slack_max [expr {$target - $::tolerance}]] {
        lappend found [list path $side [[$end path] pins] [expr {$target - [sta::time_sta_ui [$end slack]]}] $pin]
      }
    }
  }
  if {![llength $found]} {
    foreach name $::candidates {
      if {$::now($name) eq $::first($name)} continue
      set slack [cell_slack $name]
      if {$slack ne "" && $slack < $::floor(max) - $::tolerance} {
        lappend found [list cell max $name [expr {$::floor(max) - $slack}] ""]
      }
    }
  }
  foreach pin [dict keys [limit_pins]] {
    if {![dict exists $::limit_before $pin]} {
      lappend found [list limit max $pin 0 ""]
    }
  }
  return $found
}

# NEIGHBOURS
proc instance_name {db_inst} {
  return [string map {\\ {}} [$db_inst getName]]
}

# Instances on the nets of the given ones: every one, with the registers
# that share a clock net with those of them that are registers, or only the
# drivers of their inputs.
proc neighbours {names {drivers 0}} {
  set found [dict create]
  foreach name $names {
    if {![info exists ::db($name)]} continue
    foreach term [$::db($name) getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$drivers} {
        set driver [$net getFirstOutput]
        if {[$term getIoType] eq "INPUT" && [$net getSigType] ne "CLOCK" && $driver ne "NULL"} {
          dict set found [instance_name [$driver getInst]] 1
        }
      } elseif {[dict exists $::register_clock_pins $name/[[$term getMTerm] getName]]} {
        if {[dict exists $::registers_on [$net getName]]} {
          foreach register [dict get $::registers_on [$net getName]] {
            dict set found $register 1
          }
        }
      } elseif {[$net getSigType] ne "CLOCK"} {
        foreach other [$net getITerms] {
          dict set found [instance_name [$other getInst]] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# The cells that a miss points to. On a setup path the batch's cells go
# back from the largest delay down until what their swaps added covers the
# shortfall twice over. A miss with none of them on its path was moved
# through a load, a side input's slew or a register's clock pin load, so the
# batch's cells around the path and the drivers of their inputs go back,
# or failing those, the batch's cells anywhere in the endpoint's fan-in. A
# swapped cell with a path under the floor goes back itself.
proc culprits {miss batch} {
  lassign $miss kind side object shortfall end_pin
  if {$kind eq "cell"} {
    return [list $object]
  }
  set names {}
  if {$kind eq "limit"} {
    set pin [sta::find_pin $object]
    if {$pin eq "NULL"} {
      error "leakage: no pin $object"
    }
    if {![$pin is_top_level_port]} {
      set names [neighbours [list [get_full_name [$pin instance]]]]
    }
    return [lmap name $names {expr {[dict exists $batch $name] ? $name : [continue]}}]
  }

  set on_path {}
  set path_cells {}
  for {set index 0} {$index < [llength $object]} {incr index} {
    set pin [lindex $object $index]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    lappend path_cells $name
    if {[dict exists $batch $name] && [sta::pin_direction $pin] eq "output"} {
      set delay 0.0
      set output [arrival $pin]
      set input [expr {$index + 1 < [llength $object] ? [arrival [lindex $object [expr {$index + 1}]]] : ""}]
      if {$output ne "" && $input ne ""} {
        set delay [expr {$output - $input}]
      }
      lappend on_path [list $name $delay]
    }
  }
  if {$side eq "max" && [llength $on_path]} {
    set recovered 0.0
    foreach entry [lsort -real -decreasing -index 1 $on_path] {
      lassign $entry name delay
      lappend names $name
      set recovered [expr {$recovered + $::growth / (1 + $::growth) * $delay}]
      if {$recovered >= 2 * $shortfall} break
    }
    return $names
  }
  set near [neighbours [lsort -unique $path_cells]]
  set names [concat [lmap entry $on_path {lindex $entry 0}] $near [neighbours $near 1]]
  set names [lmap name $names {expr {[dict exists $batch $name] ? $name : [continue]}}]
  if {![llength $names]} {
    foreach cell [get_fanin -flat -only_cells -to $end_pin] {
      set name [get_full_name $cell]
      if {[dict exists $batch $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# A batch is swapped whole and its culprits go back until no miss is left.
# A batch whose misses name no culprit, or outlast ten rounds, goes back
# whole and is tried again in halves.
proc try_batch {names flavour} {
  if {![llength $names]} {
    return 0
  }
  set batch [dict create]
  foreach name $names {
    dict set batch $name $::now($name)
    swap $name $flavour
  }
  for {set round 0} {$round < 10} {incr round} {
    incr ::rounds
    set found [misses]
    if {![llength $found]} {
      return [dict size $batch]
    }
    set back [dict create]
    foreach miss $found {
      foreach name [culprits $miss $batch] {
        dict set back $name 1
      }
    }
    if {![dict size $back]} break
    foreach name [dict keys $back] {
      set ::failed($name) 1
      if {[dict exists $batch $name]} {
        swap $name [dict get $batch $name]
        dict unset batch $name
      } else {
        swap $name [dict get {R L L SL} $::now($name)]
      }
    }
  }
  dict for {name previous} $batch {
    swap $name $previous
  }
  incr ::halvings
  if {[llength [misses]]} {
    error "leakage: the floor is missed with the batch taken back"
  }
  set names [dict keys $batch]
  if {[llength $names] < 2} {
    return 0
  }
  set half [expr {[llength $names] / 2}]
  return [expr {[try_batch [lrange $names 0 [expr {$half - 1}]] $flavour] + [try_batch [lrange $names $half end] $flavour]}]
}

# BEFORE
set start [clock seconds]
set counts_before [flavour_counts]
lassign [typical_power] leakage_before power_before
set worst_before(max) [worst_slack max slow]
set worst_before(min) [worst_slack min fast]
set slacks_before(max) [endpoint_slacks max slow]
set slacks_before(min) [endpoint_slacks min fast]
set limit_before [limit_pins]
set arrival_before [mean_clock_arrival clk slow]

# PROTECTED PATHS
# An endpoint that starts under its floor may lose no more than the
# tolerance, and the delay calculation moves it through the loads and slews
# of any cell near its paths. So the cells on its paths under the floor,
# every cell on their nets, the drivers of those cells' inputs and the
# registers on their registers' clock nets keep their flavours. So do the
# registers beside the port budgets' reference register, whose clock
# arrival moves every port's slack.
foreach side {max min} {
  set under_floor($side) [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $floor($side)] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < [endpoint_floor [$end pin] $side] && (![dict exists $under_floor($side) $pin] || $slack < [dict get $under_floor($side) $pin])} {
      dict set under_floor($side) $pin $slack
      lappend end_pins($side) [$end pin]
    }
  }
}
set critical {}
foreach side {max min} {
  if {![info exists end_pins($side)]} continue
  foreach end [sta::find_timing_paths -path_delay $side -to $end_pins($side) -group_path_count 10000000 -endpoint_path_count 100 -slack_max $floor($side)] {
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend critical [get_full_name [$pin instance]]
      }
    }
  }
}
foreach name [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($name)
  if {![$pin is_top_level_port]} {
    lappend critical [get_full_name [$pin instance]]
  }
}
set near [neighbours [lsort -unique $critical]]
set protected [dict create]
foreach name [concat $critical $near [neighbours $near 1]] {
  if {[info exists now($name)]} {
    dict set protected $name 1
  }
}
set candidates [lmap name $candidates {expr {[dict exists $protected $name] ? [continue] : $name}}]

# A cell with no timed path here keeps its flavour, since this stage cannot
# judge it: tie cells, and at the top the scan ports' buffers, which only
# shift times.
set untimed [llength [lmap name $candidates {expr {[cell_slack $name] eq "" ? $name : [continue]}}]]
set candidates [lmap name $candidates {expr {[cell_slack $name] eq "" ? [continue] : $name}}]
puts [format "leakage: floors %.1f ps setup (%.1f ps at the outputs), %.1f ps hold; %d setup and %d hold endpoints start under them, %d cells near their paths kept; %d pins over a slew or capacitance limit" \
  $floor(max) $output_floor $floor(min) [dict size $under_floor(max)] [dict size $under_floor(min)] [dict size $protected] [dict size $limit_before]]

# SWAPS
# SLVT cells go to LVT first and then every LVT cell to RVT. In the kit's
# tables the first step saves about 85% of an SLVT cell's leakage for 18 to
# 23% more delay, and the second step the rest for another 24 to 31%, so
# the first step gets the slack first. Each step swaps the cells with the
# most slack first, in tiers of slack over the setup floor (ps), and tries
# only a cell whose slack covers what its own swap adds. A cell that had to
# go back is not tried again in the same step.
set tiers {100 50 20 10 5 2 0}
set rounds 0
set halvings 0
foreach {from to growth} {SL L 0.23 L R 0.31} {
  array unset failed
  foreach tier $tiers {
    set batch {}
    foreach name $candidates {
      if {$now($name) ne $from || [info exists failed($name)]} continue
      set slack [cell_slack $name]
      if {$slack eq ""} continue
      if {$slack >= $floor(max) + $tier && $slack - $floor(max) >= $growth * [cell_delay $name]} {
        lappend batch $name
      }
    }
    set rounds_before $rounds
    set halvings_before $halvings
    set swapped [try_batch $batch $to]
    puts [format "leakage: %s to %s, %d ps over the floor: %d tried, %d swapped, %d rounds, %d halvings, %d s" \
      $from $to $tier [llength $batch] $swapped [expr {$rounds - $rounds_before}] [expr {$halvings - $halvings_before}] [expr {[clock seconds] - $start}]]
  }
}

# CHECK
# Every swapped cell is checked again against the setup floor, with every
# endpoint and limit, before the database is written.
set swapped_cells [dict create]
foreach name $candidates {
  if {$now($name) ne $first($name)} {
    dict set swapped_cells $name $first($name)
  }
}
set found [misses]
if {[llength $found]} {
  foreach miss [lrange $found 0 19] {
    puts "leakage: miss $miss"
  }
  error "leakage: [llength $found] misses of the floor after the swaps"
}

# AFTER
set counts_after [flavour_counts]
lassign [typical_power] leakage_after power_after
set worst_after(max) [worst_slack max slow]
set worst_after(min) [worst_slack min fast]
set arrival_after [mean_clock_arrival clk slow]
set slacks_after(max) [endpoint_slacks max slow]
set slacks_after(min) [endpoint_slacks min fast]

# Swapped registers
set registers 0
dict for {name flavour} $swapped_cells {
  if {[dict exists $register_clock_pins $name/CLK]} {
    incr registers
  }
}
foreach flavour {SL L R} {
  puts [format "leakage: %-2s cells %6d before, %6d after" $flavour [dict get $counts_before $flavour] [dict get $counts_after $flavour]]
}
puts "leakage: [dict size $swapped_cells] cells swapped, $registers of them registers; $untimed cells without a timed path kept"
puts [format "leakage: leakage at the typical corner %.1f uW before, %.1f uW after; total %.3f mW before, %.3f mW after (default activity)" \
  [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}] [expr {$power_before * 1e3}] [expr {$power_after * 1e3}]]
puts [format "leakage: worst setup at the slow corner %.2f ps before, %.2f ps after; worst hold at the fast corner %.2f ps before, %.2f ps after" \
  $worst_before(max) $worst_after(max) $worst_before(min) $worst_after(min)]
puts [format "leakage: mean clk arrival at the registers at the slow corner %.2f ps before, %.2f ps after" $arrival_before $arrival_after]

# Endpoint table
set out [open $build/5_4_leakage_endpoints.tsv w]
puts $out "check\tendpoint\tbefore_ps\tafter_ps"
foreach {side label} {max setup_slow min hold_fast} {
  dict for {pin slack} $slacks_before($side) {
    set after [expr {[dict exists $slacks_after($side) $pin] ? [format %.3f [dict get $slacks_after($side) $pin]] : "none"}]
    puts $out [format "%s\t%s\t%.3f\t%s" $label $pin $slack $after]
  }
}
close $out

# Database and stage report
write_stage 5_4_leakage
set stage 5_4_leakage
source $root/flow/report.tcl
