# A chain link has no logic, so its hold is set by the skew between its two
# flops. The stitch before the tree ordered the chains by location alone,
# and most links joined flops on different leaves of the tree. Here the
# level's own chains are rebuilt on the tree: each chain takes whole leaf
# nets, and a chain visits its leaves from the latest clock arrival to the
# earliest, so that a link between two leaves has its capture flop clocked
# no later than its launch flop. Chains keep their ports, their domain and
# the 200-flop limit.
set scan_limit 200
set scan_window 3.0             ;# ps of arrival within which the nearest leaf comes next
set scan_end_window 10.0        ;# ps from the domain's mean for the leaves that end a chain


# CHAINS
# A chain runs from its scan_in port buffer through the SI and QN pins of
# its flops to its scan gate.
proc scan_si_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend loads [$term getInst]
    }
  }
  return $loads
}

proc scan_chain {port} {
  set net [[[$::block findInst scan_in_buffer_$port] findITerm Y] getNet]
  set flops {}
  while 1 {
    set loads [scan_si_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      error "scan order: [$net getName] drives [llength $loads] SI pins"
    }
    set flop [lindex $loads 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set gate [$::block findInst scan_gate_$port]
  if {$gate eq "NULL" || [[$gate findITerm A] getNet] ne $net} {
    error "scan order: chain $port does not end on scan_gate_$port"
  }
  return $flops
}

set scan_ports {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_in_buffer_(\d+)$} [$inst getName] -> port]} {
    lappend scan_ports $port
  }
}
set scan_ports [lsort -integer $scan_ports]
set scan_chains [dict create]
foreach port $scan_ports {
  dict set scan_chains $port [scan_chain $port]
}

# CLOCK ARRIVALS
# Each flop's arrival at both corners, from the clock that reaches it. A
# tck flop also sees clk through the clock mux, so tck decides.
estimate_parasitics -placement
set scan_arrival [dict create]
set scan_domain [dict create]
foreach {clock pins} [::clock_arrival::latencies] {
  if {$clock ni {clk tck}} continue
  dict for {pin corners} $pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![regexp {^(.*)/CLK$} $name -> flop]} continue
    if {[dict exists $scan_domain $flop] && $clock ne "tck"} continue
    dict set scan_domain $flop $clock
    dict set scan_arrival $flop [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
}

# UNITS
# A synchronizer's two stages stay together, first stage ahead, because
# the first must feed only its second.
proc scan_synchronizer {flop} {
  return [regexp {(^|/)u_\w*sync/} [$flop getName]]
}

set scan_units [dict create]
set scan_port_domain [dict create]
dict for {port chain} $scan_chains {
  set domains {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set flop [lindex $chain $index]
    set name [string map {\\ {}} [$flop getName]]
    if {![dict exists $scan_domain $name]} {
      error "scan order: no clock arrival at $name"
    }
    lappend domains [dict get $scan_domain $name]
    set members [list $flop]
    if {[regexp {(^|/)u_\w*sync/stage1} [$flop getName]]} {
      set second [lindex $chain [expr {$index + 1}]]
      if {$second eq "" || ![regexp {(^|/)u_\w*sync/sync_out} [$second getName]]} {
        error "scan order: [$flop getName] is not followed by its second stage"
      }
      lappend members $second
      incr index
    }
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend scan_units [dict get $scan_domain $name] [list $members $leaf $x $y]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    error "scan order: chain $port holds flops of $domains"
  }
  dict set scan_port_domain $port [lindex $domains 0]
}

# REGIONS
# The units of a domain are cut into as many regions as the domain has
# chains, by halving along the wider side with counts in proportion to the
# chains on each side. Units of one leaf stay together in the sort, so a
# cut splits at most one leaf.
proc scan_regions {units chains} {
  if {$chains == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 2}]
  set ys [lmap unit $units {lindex $unit 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set leaf_position [dict create]
  foreach unit $units {
    dict lappend leaf_position [lindex $unit 1] [lindex $unit $axis]
  }
  set keyed [lmap unit $units {
    set values [dict get $leaf_position [lindex $unit 1]]
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $unit 1] [lindex $unit $axis] $unit
  }]
  set sorted [lmap entry [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
  set flops [tcl::mathop::+ {*}[lmap unit $sorted {llength [lindex $unit 0]}]]
  set left_chains [expr {$chains / 2}]
  set wanted [expr {round(double($flops) * $left_chains / $chains)}]
  set count 0
  set cut 0
  foreach unit $sorted {
    if {$count >= $wanted} break
    incr count [llength [lindex $unit 0]]
    incr cut
  }
  return [concat [scan_regions [lrange $sorted 0 [expr {$cut - 1}]] $left_chains] \
    [scan_regions [lrange $sorted $cut end] [expr {$chains - $left_chains}]]]
}

proc scan_pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# LEAF ORDER
# The first and last flops of a chain are port registers, which sign-off
# holds near the mean arrival, so the chain starts on the leaf nearest its
# scan_in port and ends on the one nearest its scan_out port among the
# leaves within scan_end_window of the domain's mean at both corners. In
# between, the leaves go from the latest arrival to the earliest, and of
# the leaves within scan_window of the latest left, the nearest comes next.
# Inside a leaf the flops follow their nearest neighbours.
proc scan_leaf_arrival {units} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach unit $units {
    foreach flop [lindex $unit 0] {
      lassign [dict get $::scan_arrival [string map {\\ {}} [$flop getName]]] flop_slow flop_fast
      set slow [expr {$slow + $flop_slow}]
      set fast [expr {$fast + $flop_fast}]
      incr count
    }
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Leaves ranked for a chain end: those near the mean first, nearest the
# port first among them, the rest by their distance from the mean.
proc scan_end_leaf {names arrivals centres target} {
  set ranked [lmap leaf $names {
    lassign [dict get $arrivals $leaf] slow fast
    set off [expr {max(abs($slow - [lindex $::scan_mean 0]), abs($fast - [lindex $::scan_mean 1]))}]
    list $leaf [expr {$off <= $::scan_end_window ? 0 : $off}] [scan_distance $target [dict get $centres $leaf]]
  }]
  return [lindex [lsort -real -index 1 [lsort -real -index 2 $ranked]] 0 0]
}

proc scan_nearest_path {units from} {
  set path {}
  while {[llength $units]} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $units]} {incr index} {
      set unit [lindex $units $index]
      set distance [scan_distance $from [lrange $unit 2 3]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    lappend path $unit
    set last [lindex $unit 0 end]
    lassign [[$last findITerm CLK] getAvgXY] found x y
    set from [list $x $y]
    set units [lreplace $units $best $best]
  }
  return $path
}

proc scan_order_region {units port} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 1] $unit
  }
  set arrivals [dict map {leaf members} $leaves {scan_leaf_arrival $members}]
  set centres [dict map {leaf members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 2}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 3}]] / double([llength $members])}]
    list $x $y
  }]
  set start [scan_pin_centre "scan_in\[$port\]"]
  set finish [scan_pin_centre "scan_out\[$port\]"]
  set names [dict keys $leaves]
  set first [scan_end_leaf $names $arrivals $centres $start]
  set names [lsearch -all -inline -exact -not $names $first]
  set last ""
  if {[llength $names]} {
    set last [scan_end_leaf $names $arrivals $centres $finish]
    set names [lsearch -all -inline -exact -not $names $last]
  }
  set order [list $first]
  set position [dict get $centres $first]
  while {[llength $names]} {
    set latest [tcl::mathfunc::max {*}[lmap leaf $names {lindex [dict get $arrivals $leaf] 0}]]
    set best ""
    foreach leaf $names {
      if {[lindex [dict get $arrivals $leaf] 0] < $latest - $::scan_window} continue
      set distance [scan_distance $position [dict get $centres $leaf]]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lappend order $best
    set position [dict get $centres $best]
    set names [lsearch -all -inline -exact -not $names $best]
  }
  if {$last ne ""} {
    lappend order $last
  }

  set path {}
  set from $start
  foreach leaf $order {
    set leg [scan_nearest_path [dict get $leaves $leaf] $from]
    set path [concat $path $leg]
    lassign [[[lindex $leg end 0 end] findITerm CLK] getAvgXY] found x y
    set from [list $x $y]
  }

  # No synchronizer starts or ends a chain.
  set plain [lsearch -all [lmap unit $path {expr {[llength [lindex $unit 0]] == 1 && ![scan_synchronizer [lindex $unit 0 0]]}}] 1]
  if {[llength $plain] < 2} {
    error "scan order: chain $port has [llength $plain] flops outside synchronizers"
  }
  if {[lindex $plain 0] != 0} {
    set index [lindex $plain 0]
    set path [linsert [lreplace $path $index $index] 0 [lindex $path $index]]
  }
  set plain [lsearch -all [lmap unit $path {expr {[llength [lindex $unit 0]] == 1 && ![scan_synchronizer [lindex $unit 0 0]]}}] 1]
  if {[lindex $plain end] != [llength $path] - 1} {
    set index [lindex $plain end]
    set path [concat [lreplace $path $index $index] [list [lindex $path $index]]]
  }
  return [concat {*}[lmap unit $path {lindex $unit 0}]]
}

# PORTS
# Regions and ports of a domain are matched by their order across the
# port edge.
set scan_new [dict create]
foreach domain [lsort -unique [dict values $scan_port_domain]] {
  set ports [lmap port $scan_ports {expr {[dict get $scan_port_domain $port] eq $domain ? $port : [continue]}}]
  set regions [scan_regions [dict get $scan_units $domain] [llength $ports]]
  set scan_mean [scan_leaf_arrival [dict get $scan_units $domain]]
  set die [$block getDieArea]
  lassign [scan_pin_centre "scan_in\[[lindex $ports 0]\]"] pin_x pin_y
  set vertical [expr {min($pin_x - [$die xMin], [$die xMax] - $pin_x) < min($pin_y - [$die yMin], [$die yMax] - $pin_y)}]
  set axis [expr {$vertical ? 3 : 2}]
  set region_order [lsort -real -index 0 [lmap region $regions {
    list [expr {[tcl::mathop::+ {*}[lmap unit $region {lindex $unit $axis}]] / double([llength $region])}] $region
  }]]
  set port_order [lsort -integer -index 0 [lmap port $ports {
    lindex [list [lindex [scan_pin_centre "scan_in\[$port\]"] [expr {$axis - 2}]] $port]
  }]]
  foreach entry $region_order port_entry $port_order {
    set port [lindex $port_entry 1]
    dict set scan_new $port [scan_order_region [lindex $entry 1] $port]
  }
}

# STITCH
# Every SI pin and scan gate input of the level's own chains is taken off
# its net and joined again in the new order.
dict for {port chain} $scan_chains {
  foreach flop $chain {
    [$flop findITerm SI] disconnect
  }
  [[$block findInst scan_gate_$port] findITerm A] disconnect
}
set scan_links 0
set scan_cross 0
dict for {port chain} $scan_new {
  if {[llength $chain] > $scan_limit} {
    error "scan order: chain $port has [llength $chain] flops, over $scan_limit"
  }
  set previous [[[$block findInst scan_in_buffer_$port] findITerm Y] getNet]
  set leaf ""
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set flop_leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne "" && $flop_leaf ne $leaf} {
      incr scan_cross
    }
    set leaf $flop_leaf
    incr scan_links
  }
  [[$block findInst scan_gate_$port] findITerm A] connect $previous
}
set before [tcl::mathop::+ {*}[lmap chain [dict values $scan_chains] {llength $chain}]]
set after [tcl::mathop::+ {*}[lmap chain [dict values $scan_new] {llength $chain}]]
if {$before != $after} {
  error "scan order: $before flops on the chains before, $after after"
}
set lengths [lmap chain [dict values $scan_new] {llength $chain}]
puts [format "scan order: %d flops in %d chains of %d to %d, %d links between leaves" $after \
  [dict size $scan_new] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_cross]

# DELAY CELLS
# A link between two leaves whose capture flop is clocked later than its
# launch flop at either corner gets a kit delay cell. The largest cell
# loses half its delay from SS to FF while the tree loses a third, so the
# cell is chosen on the slack of both loaded corners, growing one size at a
# time, and a second cell follows where the largest is not enough.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set scan_delays 0
set scan_short 0
dict for {port chain} $scan_new {
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set flop [lindex $chain $index]
    set launch [lindex $chain [expr {$index - 1}]]
    if {[[$flop findITerm CLK] getNet] eq [[$launch findITerm CLK] getNet]} continue
    set pin [get_pins [string map {\\ {}} [$flop getName]]/SI]
    if {[get_property $pin slack_min] >= $hold_margin} continue
    for {set count 0} {$count < 2} {incr count} {
      lassign [[$flop findITerm SI] getAvgXY] found x y
      insert_buffer -load_pins $pin -buffer_cell [lindex $hold_delay_cells 0] \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name scan_delay_ -net_name scan_delay_net_
      incr scan_delays
      set cell [[[$flop findITerm SI] getNet] getFirstOutput]
      if {$cell eq "NULL" || ![string match scan_delay_* [[$cell getInst] getName]]} {
        error "scan order: no delay cell in front of [$flop getName]/SI"
      }
      set cell [$cell getInst]
      foreach master [lrange $hold_delay_cells 1 end] {
        if {[get_property $pin slack_min] >= $hold_margin} break
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      if {[get_property $pin slack_min] >= $hold_margin} break
    }
    if {[get_property $pin slack_min] < $hold_margin} {
      incr scan_short
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "scan order: %d delay cells on links between leaves, %d links still under %.1f ps" \
  $scan_delays $scan_short $hold_margin]
detailed_placement -max_displacement $max_displacement
