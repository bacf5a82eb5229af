# ARRIVALS
proc partition_insertion {master corner} {
  set file [file dirname $::build]/$master/views/${master}_$corner.insertion
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value]} {
    error "no insertion in $file"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival at each register of the given clocks at a corner (the first
# where none is named), in seconds, on wires estimated on the placement or on
# the extraction read
proc register_arrivals {clocks parasitics {corner ""}} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics ne "extraction"} {
    error "register_arrivals: no parasitics named $parasitics"
  }
  set result {}
  foreach {clock pins} [::clock_arrival::latencies] {
    if {$clock ni $clocks} continue
    dict for {pin corners} $pins {
      set time [expr {$corner eq "" ? [lindex [dict values $corners] 0] : [dict get $corners $corner]}]
      dict set result [string map {\\ {}} [get_full_name $pin]] $time
    }
  }
  return $result
}

# A clock buffer leaves the tree: its input's other pins and its loads join
# one new net, since the incremental global route cannot extend a routed net
# to a new pin (GRT-0703). Returns the new net.
proc bypass_buffer {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} {
    error "bypass_buffer: $name is on a port net"
  }
  set net [odb::dbNet_create $block ${name}_bypass]
  $net setSigType CLOCK
  foreach old [list $in_net $out_net] {
    foreach term [$old getITerms] {
      if {[$term getInst] eq $inst} continue
      $term disconnect
      $term connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $in_net
  odb::dbNet_destroy $out_net
  return $net
}

# TEST CLOCK FEED
# With test_mode high, the registers behind the clock mux should meet clk's
# other registers, since both share the port budgets. Sign-off holds each
# port register within the port skew limit of the port registers' mean at
# every corner, and in trial-1.2 the earliest register behind the mux
# (u_bist_tdr/u_trst_sync/stage1) came 32 ps before the mux registers' own
# mean, so a feed balanced on the means at SS alone left it 55.6 ps early
# at FF in capture. The feed is therefore balanced on the range of the mux's
# registers against clk's mean at both corners: a buffer goes on at the mux
# while it makes the worse of the earliest register's lead and the latest's
# lag smaller at the worse corner, and the last one comes off while that
# does. The step at each corner is the last change's, or balance_step and
# its fast share before any. The tree stage balances on placement estimates
# and the change stage again on the extraction. Returns the number of feed
# buffers.
proc feed_range {functional parasitics} {
  set result {}
  foreach corner {slow fast} {
    set test [register_arrivals clk $parasitics $corner]
    set behind {}
    set others {}
    dict for {name time} $test {
      if {[dict exists $functional $name]} {
        lappend others $time
      } else {
        lappend behind $time
      }
    }
    if {![llength $behind]} {
      error "balance_test_feed: no register behind the clock mux"
    }
    set reference [mean $others]
    dict set result $corner [list \
      [expr {($reference - [tcl::mathfunc::min {*}$behind]) * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$behind] - $reference) * 1e12}] \
      [expr {($reference - [mean $behind]) * 1e12}] [llength $behind]]
  }
  return $result
}

proc feed_worst {range steps direction} {
  set worst -1e9
  dict for {corner figures} $range {
    lassign $figures lead lag
    set step [expr {$direction * [dict get $steps $corner]}]
    set worst [expr {max($worst, $lead - $step, $lag + $step)}]
  }
  return $worst
}

proc balance_test_feed {stage mux_pins parasitics first} {
  set functional [register_arrivals clk $parasitics slow]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  set names [lmap pin $mux_pins {string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
  set box [[[lindex $mux_pins 0] getInst] getBBox]
  set location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]]
  set block [ord::get_db_block]
  set count $first
  set steps [dict create slow $::balance_step fast [expr {$::balance_step * $::fast_share}]]
  set range [feed_range $functional $parasitics]
  set moves 0
  while 1 {
    set now [feed_worst $range $steps 0]
    dict with range {
      puts [format "%s: %d registers behind the clock mux, %d feed buffers; at SS %.1f ps to %.1f ps after clk's mean (mean %.1f), at FF %.1f to %.1f (mean %.1f)" \
        $stage [lindex $slow 3] $count [expr {-[lindex $slow 0]}] [lindex $slow 1] [expr {-[lindex $slow 2]}] \
        [expr {-[lindex $fast 0]}] [lindex $fast 1] [expr {-[lindex $fast 2]}]]
    }
    if {$moves >= 30} break
    if {[feed_worst $range $steps 1] < $now && $count < 30} {
      insert_buffer -load_pins [get_pins $names] -buffer_cell $::balance_buffer -location $location \
        -buffer_name test_clk_delay_$count -net_name test_clk_delay_${count}_net
      incr count
      set direction 1
    } elseif {[feed_worst $range $steps -1] < $now && $count > 0} {
      set driver [[[[lindex $mux_pins 0] getNet] getFirstOutput] getInst]
      if {![string match test_clk_delay_* [$driver getName]]} break
      bypass_buffer $driver
      incr count -1
      set direction -1
    } else {
      break
    }
    incr moves
    set next [feed_range $functional $parasitics]
    foreach corner {slow fast} {
      set change [expr {$direction * ([lindex [dict get $range $corner] 2] - [lindex [dict get $next $corner] 2])}]
      if {$change > 1.0} {
        dict set steps $corner $change
      }
    }
    set range $next
  }

  # LEAF TRIMS
  # The mux's registers spread over 57 ps at SS on trial-1.2's placement,
  # more than the port skew limit allows around one mean. Where the earliest
  # of them sets the worse end, its leaf net takes a balance buffer in front
  # of its registers, while that makes the worse end at the worse corner
  # smaller.
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set trims 0
  while {$trims < 6} {
    set leaves {}
    foreach corner {slow fast} {
      set test [register_arrivals clk $parasitics $corner]
      set others {}
      dict for {name time} $test {
        if {[dict exists $functional $name]} {
          lappend others $time
          dict unset test $name
        }
      }
      set reference [mean $others]
      dict for {name time} $test {
        set key [string range $name 0 [string last / $name]-1]
        if {![dict exists $registers $key]} {
          error "balance_test_feed: no instance for $name"
        }
        set inst [dict get $registers $key]
        set net [[$inst findITerm CLK] getNet]
        dict set leaves [$net getName] $corner $name [expr {($time - $reference) * 1e12}]
      }
    }
    set now [feed_worst $range $steps 0]
    set best ""
    dict for {net corners} $leaves {
      set worst -1e9
      foreach corner {slow fast} {
        set step [dict get $steps $corner]
        set times {}
        dict for {other members} $leaves {
          foreach time [dict values [dict get $members $corner]] {
            lappend times [expr {$other eq $net ? $time + $step : $time}]
          }
        }
        set worst [expr {max($worst, -[tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times])}]
      }
      if {$worst < $now - 1.0 && ($best eq "" || $worst < [lindex $best 1])} {
        set best [list $net $worst]
      }
    }
    if {$best eq ""} break
    set net [$block findNet [lindex $best 0]]
    set pins [lmap term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }]
    lassign [centre_of [lmap term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set term
    }]] x y
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $::balance_buffer -location [list $x $y] \
      -buffer_name test_clk_trim_$trims -net_name test_clk_trim_${trims}_net
    incr trims
    set range [feed_range $functional $parasitics]
    dict with range {
      puts [format "%s: leaf trim %d on %s; at SS %.1f ps to %.1f ps after clk's mean, at FF %.1f to %.1f" \
        $stage $trims [lindex $best 0] [expr {-[lindex $slow 0]}] [lindex $slow 1] [expr {-[lindex $fast 0]}] [lindex $fast 1]]
    }
  }

  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}

# Centre of the given terminals in um
proc centre_of {terms} {
  set points [lmap term $terms {lrange [$term getAvgXY] 1 2}]
  return [list [expr {[mean [lmap point $points {lindex $point 0}]] / 1e3}] \
    [expr {[mean [lmap point $points {lindex $point 1}]] / 1e3}]]
}

# Latest arrival of a rising edge at a pin in ps (the slow corner's)
proc pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || $value < 0} {
    error "no arrival at $name"
  }
  return $value
}

# The tree stage's register delay chains, each from the cell on the clock
# net's fork to the one that drives its tree
proc register_delay_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match register_delay_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match register_delay_* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    while 1 {
      set loads [lmap term [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set term
      }]
      if {[llength $loads] != 1 || ![string match register_delay_* [[[lindex $loads 0] getInst] getName]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}
