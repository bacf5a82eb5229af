# The top's own steps in the change stage (flow/eco.tcl calls them).

# PORT REGISTER BALANCE
# Sign-off holds each port register within the port skew limit (50 ps) of
# the mean clock arrival at the top's registers. The tree stage balances leaf
# nets on their mean on placement estimates, and a short leaf net with a
# port register can come out early on the extraction: in scan-branch
# u_mbist/req_ready (a leaf net of two registers) and
# u_reset/u_sync/stage1 came 53.6 and 53.3 ps before the mean at SS. A port
# register more than port_skew_aim before the mean at the slow corner has
# its leaf driver delayed by balance buffers in front of its input, one at
# a time, each measured, until the leaf's earliest port register is within
# the aim or port_skew_steps buffers are in. The port registers are those
# that the timer finds on a path from an input or to an output in the
# functional mode. The late side is left to the tree stage.
#
# The same leaf net clocks u_ingress/g_copy[4].copy_valid, which drives the
# arbiter's bc_valid through one inverter: in scan-branch that pin came
# 26.2 ps before the arbiter's early mean at FF in flat timing, against the
# arbiter's minimum input delay of -13 ps. Delaying the leaf moves it too.
set port_skew_aim 30            ;# ps at the slow corner, 20 ps inside the limit
set port_skew_steps 3

proc port_registers {} {
  set found {}
  foreach {option key count} {-from endpoint 1 -to startpoint 100000} {
    set ports [expr {$option eq "-from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach path [find_timing_paths $option $ports -group_path_count 100000 -endpoint_path_count $count \
        -unique_paths_to_endpoint] {
      set pin [get_property $path $key]
      if {[get_property $pin is_port]} continue
      dict set found [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
  }
  return [dict keys $found]
}

# Arrival of clk at each of the top's registers at the slow corner in ps,
# by instance name
proc top_register_arrivals {} {
  set found {}
  foreach {clock registers} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $registers {
      set name [string map {\\ {}} [get_full_name $pin]]
      if {[regexp {^u_\w+/clk$} $name]} continue
      regsub {/[^/]+$} $name {} instance
      dict set found $instance [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $found
}

proc level_clock_steps {round} {
  if {$round != 1} return
  if {![llength [info procs mean]]} {
    source $::root/flow/clock_balance.tcl
  }
  set arrivals [top_register_arrivals]
  set mean [mean [dict values $arrivals]]
  set leaves {}
  set ports [port_registers]
  foreach instance $ports {
    if {![dict exists $arrivals $instance]} continue
    set before [expr {$mean - [dict get $arrivals $instance]}]
    if {$before <= $::port_skew_aim} continue
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
      error "eco: port register $instance not found"
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: port register $instance has no clock driver"
    }
    set leaf [$driver getInst]
    set key [$leaf getName]
    if {![dict exists $leaves $key] || [lindex [dict get $leaves $key] 2] < $before} {
      dict set leaves $key [list $leaf $instance $before]
    }
  }
  puts [format "eco: %d port registers, mean clock arrival %.1f ps at the slow corner, %d leaf nets with a port register over %.1f ps early" \
    [llength $ports] $mean [dict size $leaves] $::port_skew_aim]
  set master [[ord::get_db] findMaster $::balance_buffer]
  set added 0
  dict for {key entry} $leaves {
    lassign $entry leaf instance before
    set pin [get_pins [string map {\\ {}} $instance]/CLK]
    set start [get_property $pin arrival_max_rise]
    set steps 0
    while {$before > $::port_skew_aim && $steps < $::port_skew_steps} {
      set input [$leaf findITerm A]
      set net [$input getNet]
      split_net $net [list $input] $master port_skew_eco$added port_skew_eco${added}_net CLOCK [list A $net]
      incr added
      incr steps
      set now [get_property $pin arrival_max_rise]
      set before [expr {$before - ($now - $start)}]
      set start $now
    }
    puts [format "eco: %s (%s) %d balance buffers, now %.1f ps before the mean" $instance $key $steps $before]
  }
}
