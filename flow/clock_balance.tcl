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

# Arrival at each register of the given clocks at the first corner, in
# seconds, on wires estimated on the placement or on the extraction read
proc register_arrivals {clocks parasitics} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics ne "extraction"} {
    error "register_arrivals: no parasitics named $parasitics"
  }
  set result {}
  foreach {clock pins} [::clock_arrival::latencies] {
    if {$clock ni $clocks} continue
    dict for {pin corners} $pins {
      dict set result [string map {\\ {}} [get_full_name $pin]] [lindex [dict values $corners] 0]
    }
  }
  return $result
}

# TEST CLOCK FEED
# With test_mode high, the registers behind the clock mux should meet clk's
# other registers at their mean arrival, since both share the port budgets.
# Delay buffers go on the feed at the mux, one at a time, until the mean of
# the mux's registers is within half a balance step of the others'. The
# tree stage balances on placement estimates and the change stage again on
# the extraction. Returns the number of feed buffers.
proc balance_test_feed {stage mux_pins parasitics first} {
  set functional [register_arrivals clk $parasitics]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  set loads [get_pins [lmap pin $mux_pins {string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]]
  set box [[[lindex $mux_pins 0] getInst] getBBox]
  set location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]]
  set count $first
  while 1 {
    set test [register_arrivals clk $parasitics]
    set behind {}
    set others {}
    dict for {name time} $test {
      if {[dict exists $functional $name]} {
        lappend others $time
      } else {
        lappend behind $time
      }
    }
    set gap [expr {([mean $others] - [mean $behind]) * 1e12}]
    puts [format "%s: %d registers behind the clock mux, %.1f ps before clk's mean, %d feed buffers" \
      $stage [llength $behind] $gap $count]
    if {$gap < $::balance_step / 2.0 || $count >= 20} break
    insert_buffer -load_pins $loads -buffer_cell $::balance_buffer -location $location \
      -buffer_name test_clk_delay_$count -net_name test_clk_delay_${count}_net
    incr count
  }
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}
