source $::env(TME_ROOT)/flow/common.tcl

# The routed database is timed with its own extracted wires at the three
# corners, because the clock limit is judged at the typical one.
read_kit {slow typical fast}
read_db $build/5_2_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# Every net's pins, to find the nets that the changes reached.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]
    foreach term [$net getBTerms] {
      lappend names [$term getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Slowest edge at a pin in ps, at one corner.
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set report [sta::redirect_string_end]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $report 1 end]]
  if {![llength $values]} {
    error "eco: no slew for [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

proc clock_sinks {} {
  set sinks {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set term [$inst findITerm clk]
    } elseif {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
      set term [$inst findITerm CLK]
    } else {
      continue
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend sinks $term
    }
  }
  return $sinks
}

proc centre {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The region group that holds most of the instances on a list, or NULL.
# A cell that the change stage adds joins the group of the cells that it
# serves, so that legalization keeps it beside them and not in the strips
# outside the regions, which are up to 50 um away.
proc group_of {insts} {
  set counts [dict create]
  foreach inst $insts {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict incr counts [$group getName]
    }
  }
  if {![dict size $counts]} {
    return NULL
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [$::block findGroup $name]
}

proc loads_of {net} {
  return [lmap term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} continue
    set term
  }]
}

# A new cell on a new net takes over the given loads of a net and is placed
# at their centre. The cell's inputs are the given terminals' nets.
proc split_net {net loads master name net_name sig_type inputs} {
  set cell [odb::dbInst_create $::block $master $name]
  foreach {pin input_net} $inputs {
    [$cell findITerm $pin] connect $input_net
  }
  set new_net [odb::dbNet_create $::block $net_name]
  $new_net setSigType $sig_type
  [$cell findITerm [output_pin $master]] connect $new_net
  foreach term $loads {
    $term disconnect
    $term connect $new_net
  }
  lassign [centre $loads] x y
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  set group [group_of [lmap term $loads {$term getInst}]]
  if {$group ne "NULL"} {
    $group addInst $cell
  }
  return $cell
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "eco: [$master getName] has no output"
}

# Extracts the routed block and reports its slack, slew and capacitance
# misses and the clock pins over the target.
proc report_extraction {label} {
  extract
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -corner slow -digits 1
  set clock_misses 0
  foreach term [clock_sinks] {
    set name [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {[pin_slew [get_pins $name] typical] > $::clock_slew_target} {
      incr clock_misses
    }
  }
  puts "eco: $clock_misses clock pins over $::clock_slew_target ps at the typical corner after $label"
  return $clock_misses
}

# SPEED UP BY THRESHOLD VOLTAGE
# Each combinational cell on a path under the margin takes the next faster
# flavour of the same cell (RVT to LVT to SLVT), worst path first, until no
# path is under it or no cell is left to swap. An output port counts the
# flow's output margin on top. Returns the number of swaps.
proc speed_up_paths {margin} {
  set swaps 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set ends {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set slack [sta::time_sta_ui [$end slack]]
      if {[[$end pin] is_top_level_port] && $slack >= $margin - $::flow_output_margin} continue
      lappend ends $end
    }
    if {![llength $ends]} break
    set before $swaps
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set output [lindex [lmap term [$inst getITerms] {
          expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}
        }] 0]
        if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour]} continue
        set faster [[ord::get_db] findMaster $base[dict get {R L L SL} $flavour]]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr swaps
      }
    }
    puts [format "eco: %d paths under %.1f ps of setup, %d cells swapped to a faster threshold voltage" \
      [llength $ends] $margin [expr {$swaps - $before}]]
    if {$swaps == $before} break
  }
  report_worst_slack -max
  return $swaps
}

# HOLD MENDS
# repair_timing -hold can leave endpoints that it does not change: on the
# arbiter's chain links in the first release 1.2 candidate run it left four
# at -5.2 ps with no buffer inserted (RSZ-0066). Each endpoint still under
# the margin takes one of the kit's delay cells in front of its pin, sized
# from the miss, where its setup slack is at least four times the miss and
# 30 ps more. Returns the number of cells.
proc mend_hold {margin} {
  set mends 0
  set misses {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend misses [get_full_name [$end pin]] [expr {$margin - [sta::time_sta_ui [$end slack]]}]
  }
  foreach {name need} $misses {
    set setup_slack ""
    foreach end [sta::find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
      set setup_slack [sta::time_sta_ui [$end slack]]
    }
    if {$setup_slack ne "" && $setup_slack < 4 * $need + 30} {
      puts [format "eco: %s misses hold by %.1f ps, too little setup to mend" $name $need]
      continue
    }
    set cell [lindex $::hold_delay_cells [expr {min(3, int($need / 8.0))}]]
    insert_buffer -load_pins [get_pins $name] -buffer_cell $cell -buffer_name hold_mend$::hold_mends \
      -net_name hold_mend_net$::hold_mends
    incr ::hold_mends
    incr mends
  }
  puts "eco: $mends hold misses mended with delay cells"
  return $mends
}
set hold_mends 0

# ROUNDS
# A round changes the block against its own extraction and routes the nets
# that it changed. A level can ask for more rounds (eco_rounds), each judged
# on the extraction of the one before. Rounds after the first repair hold
# with eco_hold_margin.
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0
}
set clock_slew_target 55        ;# ps at the typical corner, 5 ps under the limit
set data_buffer BUFx16f_ASAP7_75t_R
set slew_split_distance 50   ;# um from the driver to its loads' centre

# A level may add steps of its own in flow/<level>/eco_steps.tcl: the procs
# level_clock_steps, run on the extraction after the balances below and
# before any repair, and level_hold_steps, run after the hold repair. Each
# takes the round's number.
if {[file exists $root/flow/$level/eco_steps.tcl]} {
  source $root/flow/$level/eco_steps.tcl
}

set copies 0
set splits 0
extract

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the extraction, it picked
# a register about 15 ps later than sign-off's in the arbiter, whose outputs then
# passed here and missed at sign-off, so the SDC follows the extraction.
flow_margins
read_sdc $root/constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -corner slow -digits 1

set extra_round 0
set clock_rounds 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  puts "eco: round $round"

  # The placement and the nets' pins before the changes, to find the nets
  # that must be routed again.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pins]
  global_route -start_incremental

  # PARTITION BALANCE
  # Both balances below read the extraction, so they come before any cell
  # is added. The tree stage steps each partition's clk pin on placement
  # estimates. By the extraction of release-1.1b the partitions had moved
  # against the top's registers from 17.6 ps earlier (u_bank0) to 5.0 ps
  # later (u_bank2) at SS. Each partition is brought here to within half a
  # step of the top's registers: a late one loses delay buffers next to its
  # pin, and an early one gains steps of partition_delay_step.
  set feed_root [$block findInst test_clk_feed_root]
  if {$round == 1 && $feed_root ne "NULL"} {
    source $root/flow/clock_balance.tcl
    set top_times {}
    set pin_times {}
    foreach {clock registers} [::clock_arrival::latencies] {
      if {$clock ne "clk"} continue
      dict for {pin corners} $registers {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[regexp {^(u_\w+)/clk$} $name -> instance]} {
          dict set pin_times $instance [expr {[dict get $corners slow] * 1e12}]
        } else {
          lappend top_times [dict get $corners slow]
        }
      }
    }
    set top_mean [expr {[mean $top_times] * 1e12}]

    # TOP REGISTER DELAY
    # Where every partition comes more than half a chain cell before the
    # top's registers, the top's register delay chains lose cells instead of
    # every partition gaining steps, so that the design's clock stays as
    # early as its latest partition allows. In trial-1.2 the extraction put
    # every partition 10.2 to 17.0 ps before the top's registers, and a step
    # at each of the five moved the flat late mean at the top to 502.9 ps.
    # Each chain keeps its first cell, and every chain loses as many, so
    # that the top's trees keep their balance.
    set afters {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![dict exists $pin_times [$inst getName]]} continue
      dict set afters [$inst getName] [expr {[dict get $pin_times [$inst getName]] \
        + [partition_insertion [[$inst getMaster] getName] slow] - $top_mean}]
    }
    set chains [register_delay_chains]
    if {[llength $chains] && [dict size $afters]} {
      set latest [tcl::mathfunc::max {*}[dict values $afters]]
      set delays {}
      foreach chain $chains {
        set first [lindex $chain 0]
        set last [lindex $chain end]
        lappend delays [expr {([pin_arrival [$last getName]/Y] - [pin_arrival [$first getName]/A]) / [llength $chain]}]
      }
      set cell_delay [mean $delays]
      set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]
      set cut [expr {$latest < -$cell_delay / 2.0 ? min(int(round(-$latest / $cell_delay)), $shortest - 1) : 0}]
      puts [format "eco: latest partition %.1f ps after the top's registers, %d register delay chains of %s cells, %.1f ps a cell at the slow corner, %d cells taken out of each" \
        $latest [llength $chains] [join [lmap chain $chains {llength $chain}] /] $cell_delay $cut]
      foreach chain $chains {
        foreach inst [lrange $chain end-[expr {$cut - 1}] end] {
          if {$cut == 0} break
          bypass_buffer $inst
        }
      }
      set top_mean [expr {$top_mean - $cut * $cell_delay}]
    }

    set removed {}
    set added {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      if {![dict exists $pin_times $name]} continue
      set after [expr {[dict get $pin_times $name] + [partition_insertion [[$inst getMaster] getName] slow] - $top_mean}]

      # The delay buffers next to the pin, nearest first. The one furthest
      # from the pin stays, because the first buffer at a pin makes the
      # partition earlier, not later: it relieves the branch's last repeater
      # of the pin's 13 to 20 fF.
      set delays {}
      set net [[$inst findITerm clk] getNet]
      while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *partition_delay_* [[$driver getInst] getName]]} break
        lappend delays [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      set steps [expr {int(round(-$after / $partition_delay_step))}]
      set count [expr {$steps < 0 ? min(-$steps, max(0, [llength $delays] - 1)) : 0}]
      lappend removed {*}[lrange $delays 0 $count-1]
      if {$steps > 0} {
        lappend added [list $inst $steps]
      }
      puts [format "eco: %s registers %.1f ps after the top's at the slow corner, %d delay buffers at its pin, %d taken out, %d added" \
        $name $after [llength $delays] $count [expr {max(0, $steps)}]]
    }

    foreach name $removed {
      bypass_buffer [$block findInst $name]
    }
    if {[llength $removed]} {
      puts "eco: removed [join $removed {, }]"
    }

    # A step goes in front of the buffer that drives the pin, so that the
    # pin keeps its driver and each step adds about the same.
    set master [[ord::get_db] findMaster $partition_delay_buffer]
    set steps 0
    foreach entry $added {
      lassign $entry inst count
      for {set index 0} {$index < $count} {incr index} {
        set input [[[[[$inst findITerm clk] getNet] getFirstOutput] getInst] findITerm A]
        set net [$input getNet]
        split_net $net [list $input] $master partition_delay_eco$steps partition_delay_eco${steps}_net CLOCK [list A $net]
        incr steps
      }
    }
    if {$steps} {
      puts "eco: $steps partition delay buffers added"
    }
  }

  # TEST CLOCK FEED
  # The tree stage balances the registers behind the clock mux on placement
  # estimates. On the extraction they came 41 ps before clk's mean with
  # test_mode high (release-1.1, 10.8 ps estimated), and their port
  # registers 74 ps before the mean of the port registers, over the 50 ps
  # limit. The tree stage's loop runs again here on the extraction, from
  # the last feed buffer.
  if {$round == 1 && $feed_root ne "NULL"} {
    set feed_net [[$feed_root findITerm Y] getNet]
    set delays [lsort -dictionary [lmap inst [$block getInsts] {
      if {![string match *test_clk_delay_* [$inst getName]]} continue
      $inst getName
    }]]
    if {[llength $delays]} {
      set feed_net [[[$block findInst [lindex $delays end]] findITerm Y] getNet]
    }
    set mux_pins [lmap term [$feed_net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set term
    }]
    balance_test_feed eco $mux_pins extraction [llength $delays]
  }

  # FLAT PORT REFERENCE
  # The top's port budgets count from the register nearest the mean clock
  # arrival: in its own run the mean of the top's registers, in flat timing
  # the mean of every register of the design, the partitions' too. With the
  # banks ahead of the top, the flat reference came 16.1 ps earlier at SS
  # (eco-trial: 412.0 against 428.1 ps early), and an input that the top held
  # by 7.3 ps (trst_n into the registers behind the clock mux) missed flat hold
  # by 8.9 ps. Hold repair from here on counts the inputs from that much
  # earlier: the mean of the partitions' registers, each partition weighted
  # by its register count and placed at its clk pin plus its own mean
  # insertion, and of the top's, at the slow corner.
  if {$round == 1 && $feed_root ne "NULL"} {
    set top_sum 0.0
    set top_count 0
    set flat_sum 0.0
    set flat_count 0
    foreach {clock registers} [::clock_arrival::latencies] {
      if {$clock ne "clk"} continue
      dict for {pin corners} $registers {
        set time [expr {[dict get $corners slow] * 1e12}]
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[regexp {^(u_\w+)/clk$} $name -> instance]} {
          set master [[[$block findInst $instance] getMaster] getName]
          set views [file dirname $build]/$master/views
          set values {}
          foreach kind {insertion registers} {
            set channel [open $views/${master}_slow.$kind]
            lappend values [string trim [read $channel]]
            close $channel
          }
          lassign $values own count
          set flat_sum [expr {$flat_sum + $count * ($time + $own)}]
          incr flat_count $count
        } else {
          set top_sum [expr {$top_sum + $time}]
          incr top_count
          set flat_sum [expr {$flat_sum + $time}]
          incr flat_count
        }
      }
    }
    set lead [expr {$top_sum / $top_count - $flat_sum / $flat_count}]
    set ::flow_input_lead [expr {max(0.0, $lead)}]
    puts [format "eco: flat mean %.1f ps before the top's at the slow corner (%d registers, %d at the top); inputs repaired for hold from %.1f ps earlier" \
      $lead $flat_count $top_count $::flow_input_lead]
  }

  if {[llength [info procs level_clock_steps]]} {
    level_clock_steps $round
  }

  # CLOCK LEAF NETS
  # A leaf net whose far sinks see a slow edge at the typical corner gets a
  # copy of its driver, fed from the same nets, for the far half of its
  # sinks. The copy is the same cell as the driver, so both halves keep one
  # insertion delay and the tree's balance.
  set slow_nets {}
  foreach term [clock_sinks] {
    set name [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {[pin_slew [get_pins $name] typical] > $clock_slew_target} {
      dict set slow_nets [[$term getNet] getName] 1
    }
  }
  set round_copies 0
  foreach net_name [dict keys $slow_nets] {
    set net [$block findNet $net_name]
    set driver [lindex [lmap term [$net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} continue
      set term
    }] 0]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    set sorted [lsort -integer -index 0 [lmap term [loads_of $net] {
      lassign [$term getAvgXY] found sink_x sink_y
      list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $term
    }]]
    set far [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 1}]
    set inputs {}
    foreach term [$driver_inst getITerms] {
      if {[$term getIoType] eq "OUTPUT" || [$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      lappend inputs [[$term getMTerm] getName] [$term getNet]
    }
    split_net $net $far [$driver_inst getMaster] "[$driver_inst getName]_eco$copies" "${net_name}_eco$copies" CLOCK $inputs
    incr copies
    incr round_copies
  }
  puts "eco: $round_copies clock drivers copied for [dict size $slow_nets] slow leaf nets"

  # DATA NETS OVER THE SLEW LIMIT
  # Where the extracted wires break the slew limit, a buffer at the centre
  # of the net's loads takes them over, so that the long wire carries one
  # input pin. The estimates that repair_design uses do not see these nets.
  # Where the driver stands more than slew_split_distance from that centre,
  # the buffer goes half way along, so that the driver, which may be small,
  # is left half of the wire: at the loads, the buffer's own input pin ends
  # the same long wire and breaks the limit in its turn.
  # Every corner is read: the fast one can be the worse at a high-fanout
  # input (fifth-pass: six scan enable pins in u_result at 324 ps at FF).
  set report ""
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -digits 1
    append report [sta::redirect_string_end] \n
  }
  set slew_nets {}
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: slew report names no pin: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
      error "eco: no database net for $name"
    }
    if {[$db_net getSigType] ne "CLOCK"} {
      dict set slew_nets [$db_net getName] $db_net
    }
  }
  set master [[ord::get_db] findMaster $data_buffer]
  set halfway 0
  foreach db_net [dict values $slew_nets] {
    set loads [loads_of $db_net]
    if {![llength $loads]} continue
    set drivers [lmap term [$db_net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} continue
      set term
    }]
    set cell [split_net $db_net $loads $master "eco_slew$splits" "eco_slew_net$splits" [$db_net getSigType] [list A $db_net]]
    if {[llength $drivers] == 1} {
      lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
      lassign [centre $loads] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $slew_split_distance * [$block getDbUnitsPerMicron]} {
        $cell setLocation [expr {int(($x + $driver_x) / 2)}] [expr {int(($y + $driver_y) / 2)}]
        incr halfway
      }
    }
    incr splits
  }
  puts "eco: [dict size $slew_nets] nets over the slew limit buffered, $halfway of them half way from a far driver"

  # TIMING
  # Timing is repaired only where it is missed, since the earlier stages kept
  # their margins. repair_design is left out: with the extraction read
  # rather than estimated it falls back to wire load models (EST-0027), and
  # in the arbiter it split a scan enable net of 62 loads that the extraction
  # held within its limit, after which the router stopped (DRT-1231 on a
  # kept flop's SE pin). The extracted slews are repaired above. Scan enable
  # is released for hold and left to shift for setup, as in the tree stage.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [get_ports scan_out*]
  # Setup is repaired up to the level's floor, its release-1.1b sign-off
  # figure and 1 ps (signoff_floors), which the leakage stage keeps: repaired
  # to 0 ps, the arbiter signed off at +7.7 ps in release-1.2 against its
  # +17.3 ps. An output port counts the flow's output margin on top, as in
  # the leakage stage.
  #
  # Buffer removal is left out. Taking out a buffer merges its output net
  # into its input net, which the resizer builds from the global routes, and
  # on the arbiter's u_list/place4102 that stopped the repair (RSZ-0074: the
  # routes of u_list/net4101 reached 1 of its 20 pins) in both release 1.2
  # runs, with and without buffering. Without buffer removal the repair ran
  # through on release-1.2's routed arbiter: -8.0 ps to +16.8 ps on the
  # extraction (an output, whose floor is 10 ps lower), every other path at
  # its floor, 34 cells resized.
  # Should the resizer stop so all the same, the combinational cells on each
  # path under the floor take the next faster threshold voltage instead,
  # which keeps every footprint and wire (+12.3 ps on that database).
  set repair_log $build/5_3_eco_repair.log
  set ::eco_utilization [expr {100 * $place_density + 15}]
  set ::eco_setup_floor [lindex [signoff_floors] 0]
  proc eco_setup_repair {} {
    repair_timing -setup -setup_margin $::eco_setup_floor -repair_tns 100 -max_utilization $::eco_utilization \
      -skip_buffer_removal
  }
  if {[catch {tee -file $repair_log eco_setup_repair} message]} {
    set channel [open $repair_log]
    set text [read $channel]
    close $channel
    if {![regexp {RSZ-0074\] .* net '([^']+)'} $text -> net_name]} {
      error $message
    }
    puts "eco: setup repair stopped on $net_name (RSZ-0074), failing paths sped up by threshold voltage"
    speed_up_paths $::eco_setup_floor
  }
  repair_hold [expr {$round == 1 ? 0 : $eco_hold_margin}] [expr {100 * $place_density + 15}]
  mend_hold [expr {$round == 1 ? 0 : $eco_hold_margin}]
  if {[llength [info procs level_hold_steps]]} {
    level_hold_steps $round
  }

  # LEGALIZATION
  # Only new and changed cells may move. The buffers that repair adds join
  # no region, as in the earlier stages: with every unchanged cell locked,
  # the regions have too few gaps for them (DPL-0017).
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # ROUTE
  # Only the nets with a pin on a new, resized or moved cell, or with pins
  # added or taken away, lose their wires. The router routes what has no
  # wire and leaves the kept wires alone unless they break a rule.
  set rerouted {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set rerouted $name [$block findNet $name]
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets to route again"
  global_route -end_incremental -allow_congestion

  # A setup repair that stops on RSZ-0074 can leave nets with their pins
  # moved and no cell changed (two arbiter nets open at sign-off in
  # release-1.2d), so the round ends only when neither is left.
  if {![llength $changed] && ![dict size $rerouted]} {
    break
  }
  foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The routing of only the changed nets can stop on a kept cell's pin
  # (DRT-1231 on an arbiter flop's SE pin, whose net no change touched, in
  # every variant tried: padding, pin access again, kept wires around it
  # taken up, no repair_design). The block is then routed whole from its
  # guides, in the same session, which the router allows.
  if {[catch {detailed_route -output_drc $build/5_3_eco_drc.rpt -or_seed 42 -verbose 1} message]} {
    puts "eco: round $round, routing the changed nets stopped ($message), the whole block is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted [$net getName] $net
    }
    detailed_route -output_drc $build/5_3_eco_drc.rpt -or_seed 42 -verbose 1

    # New wires everywhere move the timing, so the stage takes one more round
    # on their extraction (the arbiter's res_handle[6] missed setup by 1.7 ps
    # at sign-off without it).
    if {$round == $eco_rounds && !$extra_round} {
      incr eco_rounds
      set extra_round 1
    }
  }
  puts "eco: round $round routed [dict size $rerouted] nets again, [drt::detailed_route_num_drvs] router violations"

  # A last round that leaves clock pins over the target is followed by one
  # more, twice at most (closure-2: the arbiter's one round left 11 pins over
  # 55 ps and one at 60.9 ps, over the 60 ps limit at sign-off).
  set clock_misses [report_extraction "round $round"]
  if {$round == $eco_rounds} {
    if {$clock_misses == 0 || $clock_rounds >= 2} {
      break
    }
    incr eco_rounds
    incr clock_rounds
  }
}

check_antennas
write_stage 5_3_eco
set stage 5_3_eco
source $root/flow/report.tcl
