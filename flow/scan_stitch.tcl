source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/3_2_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set limit 200

# CHAIN PORTS
# The level's own chains are the scan_in bits that drive nothing yet. At the
# top the other bits already run to the partitions.
set count_name [dict get {tme_bank BANK_CHAINS tme_arbiter ARBITER_CHAINS tme_top TOP_CHAINS} $level]
set file [open $root/rtl/tme_pkg.sv]
set package [read $file]
close $file
if {![regexp "localparam int\\s+$count_name\\s*=\\s*(\\d+);" $package -> planned]} {
  error "stitch: $count_name not found in the package"
}

set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] != $planned} {
  error "stitch: [llength $ports] free scan_in bits, the package has $count_name = $planned"
}

proc pin_centre {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
lassign [pin_centre "scan_in\[[lindex $ports 0]\]"] x y
set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]

# Distance from the port edge, and position along it.
proc along {x y} {
  return [dict get [list west $x east [expr {-$x}] south $y north [expr {-$y}]] $::edge]
}
proc across {x y} {
  return [expr {$::edge in {west east} ? $y : $x}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# STA under the functional constraints separates the domains. The tck flops
# sit behind the test clock mux and also see clk there, so a flop that tck
# reaches is a tck flop. A flop that neither clock reaches stops the stage.
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set domain_of [dict create]
foreach clock {tck clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name $clock
    }
  }
}
set groups [dict create]
foreach flop $flops {
  set name [$flop getName]
  if {![dict exists $domain_of $name]} {
    error "stitch: no clock reaches $name"
  }
  dict lappend groups [dict get $domain_of $name] $flop
}

# CHAINS PER DOMAIN
# Each domain takes the fewest chains that keep it under the limit, and the
# spare chains go one at a time to the domain with the longest chains.
set shares [dict map {domain members} $groups {
  expr {([llength $members] + $limit - 1) / $limit}
}]
set spare [expr {[llength $ports] - [tcl::mathop::+ {*}[dict values $shares]]}]
if {$spare < 0} {
  error "stitch: [llength $flops] flops need [tcl::mathop::+ {*}[dict values $shares]] chains, the level has [llength $ports]"
}
for {} {$spare > 0} {incr spare -1} {
  set longest [lindex [lsort -real -decreasing -stride 2 -index 1 [dict map {domain count} $shares {
    expr {double([llength [dict get $groups $domain]]) / $count}
  }]] 0]
  dict incr shares $longest
}

# TIMING
# Every link loads the QN of its flop. On an SDFHx1 a um of wire costs about
# 2 ps, counting the slower edge that the next gate sees. Each flop may take
# as much wire as its QN slack allows, less a guard, and the order is
# improved wherever a link goes beyond that. Port registers often have no
# slack to give.
estimate_parasitics -placement
set guard 20                    ;# ps of QN slack kept back
set wire_per_ps 500             ;# dbu of wire for each ps of slack
set window 40                   ;# last flops that may end a chain
set allowance [dict create]
set centres [dict create]
foreach flop $flops {
  set slack [get_property [sta::find_pin "[$flop getName]/QN"] slack_max]
  dict set allowance $flop [expr {max(0, min(1e9, ($slack - $guard) * $wire_per_ps))}]
  dict set centres $flop [centre $flop]
}

proc distance {a b} {
  lassign [dict get $::centres $a] ax ay
  lassign [dict get $::centres $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Wire on a QN pin beyond the flop's allowance.
proc excess {flop length} {
  return [expr {max(0, $length - [dict get $::allowance $flop])}]
}

proc reach {flop target} {
  lassign [dict get $::centres $flop] x y
  lassign $target target_x target_y
  return [expr {abs($x - $target_x) + abs($y - $target_y)}]
}

# Excess over the links from position first to last, and over the wire to
# the port when target is given.
proc excess_wire {chain first last {target ""}} {
  set wire 0
  set count [llength $chain]
  for {set i [expr {max(0, $first)}]} {$i <= $last && $i < $count} {incr i} {
    set flop [lindex $chain $i]
    if {$i < $count - 1} {
      set wire [expr {$wire + [excess $flop [distance $flop [lindex $chain [expr {$i + 1}]]]]}]
    } elseif {$target ne ""} {
      set wire [expr {$wire + [excess $flop [reach $flop $target]]}]
    }
  }
  return $wire
}

# For each flop at p whose link is too long, the segment from p + 1 to q is
# reversed where that saves the most excess. Inside the segment every link
# keeps its length but is driven from its other end.
proc shorten_links {chain} {
  set count [llength $chain]
  for {set p 0} {$p < $count - 3} {incr p} {
    set a [lindex $chain $p]
    set b [lindex $chain [expr {$p + 1}]]
    if {[excess $a [distance $a $b]] == 0} continue
    set turned 0
    set best_gain 0
    set best_q -1
    for {set q [expr {$p + 2}]} {$q < $count - 1} {incr q} {
      set before [lindex $chain [expr {$q - 1}]]
      set d [lindex $chain $q]
      set e [lindex $chain [expr {$q + 1}]]
      set length [distance $before $d]
      set turned [expr {$turned + [excess $d $length] - [excess $before $length]}]
      set old [expr {[excess $a [distance $a $b]] + [excess $d [distance $d $e]]}]
      set new [expr {[excess $a [distance $a $d]] + [excess $b [distance $b $e]]}]
      set gain [expr {$old - $new - $turned}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_q $q
      }
    }
    if {$best_q > 0} {
      set chain [concat [lrange $chain 0 $p] [lreverse [lrange $chain [expr {$p + 1}] $best_q]] \
        [lrange $chain [expr {$best_q + 1}] end]]
    }
  }
  return $chain
}

# SYNCHRONIZERS
# No synchronizer flop starts or ends a chain. An output of a first stage
# would reach a port, and scan_in, timed on clk, would reach a synchronizer
# by a path other than its data input, which the crossing check reads as a
# second entry into the synchronizer.
proc synchronizer {inst} {
  return [regexp {(^|/)u_\w*sync/} [$inst getName]]
}

proc choose_ends {chain target} {
  set others [lsearch -all -exact [lmap flop $chain {synchronizer $flop}] 0]
  if {[llength $others] < 2} {
    error "stitch: a chain of [llength $chain] with [llength $others] flops outside synchronizers"
  }
  if {[synchronizer [lindex $chain 0]]} {
    set index [lindex $others 0]
    set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
  }

  # The tail from the chosen flop on is reversed, so that the flop ends the
  # chain and its neighbours keep short links.
  set count [llength $chain]
  set best ""
  for {set k [expr {max(1, $count - $::window)}]} {$k < $count} {incr k} {
    set trial [concat [lrange $chain 0 [expr {$k - 1}]] [lreverse [lrange $chain $k end]]]
    set last [lindex $trial end]
    if {[synchronizer $last]} continue
    set cost [excess_wire $trial [expr {$k - 1}] $count $target]
    set reach [reach $last $target]
    if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $reach < $best_reach)} {
      set best $trial
      set best_cost $cost
      set best_reach $reach
    }
  }
  return $best
}

# BANDS
# Each domain is cut across the port edge into twice as many bands of equal
# count as it has chains. A chain runs out from the port edge along one band
# and back along the next, so that both its ends lie near the ports.
set stripes {}
dict for {domain members} $groups {
  set count [dict get $shares $domain]
  set points [lsort -integer -index 1 [lmap flop $members {
    lassign [centre $flop] x y
    list $flop [across $x $y] [along $x $y]
  }]]
  set start 0
  for {set c 0} {$c < $count} {incr c} {
    set size [expr {[llength $points] / $count + ($c < [llength $points] % $count)}]
    set half [expr {($size + 1) / 2}]
    set out [lsort -integer -index 2 [lrange $points $start [expr {$start + $half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $points [expr {$start + $half}] [expr {$start + $size - 1}]]]
    set middle [lindex $points [expr {$start + $size / 2}] 1]
    lappend stripes [list [lmap point [concat $out $back] {lindex $point 0}] $middle]
    incr start $size
  }
}

# PORT ASSIGNMENT
# Stripes and port pairs are matched in their order along the port edge.
set port_order [lsort -integer -index 1 [lmap port $ports {
  lassign [pin_centre "scan_in\[$port\]"] x0 y0
  lassign [pin_centre "scan_out\[$port\]"] x1 y1
  list $port [expr {([across $x0 $y0] + [across $x1 $y1]) / 2}]
}]]

# CHAIN ORDER
set chains [dict create]
set targets [dict create]
set plain_wire 0
foreach stripe [lsort -integer -index 1 $stripes] port_entry $port_order {
  set chain [lindex $stripe 0]
  set port [lindex $port_entry 0]
  dict set targets $port [pin_centre "scan_out\[$port\]"]
  set plain_wire [expr {$plain_wire + [excess_wire $chain 0 [llength $chain] [dict get $targets $port]]}]
  dict set chains $port [choose_ends [shorten_links $chain] [dict get $targets $port]]
}

# NEIGHBOURS ACROSS CHAINS
# The nearest neighbour of a port register often lies in the next band. It
# trades places with the register's successor where that saves excess, so
# every chain keeps its length and its domain.
proc link_cost {chain i port} {
  return [excess_wire $chain $i $i [dict get $::targets $port]]
}

set place_of [dict create]
dict for {port chain} $chains {
  set i 0
  foreach flop $chain {
    dict set place_of $flop [list $port $i]
    incr i
  }
}
set trades 0
foreach flop $flops {
  lassign [dict get $place_of $flop] port i
  set chain [dict get $chains $port]
  if {$i >= [llength $chain] - 1 || [link_cost $chain $i $port] == 0} continue
  set domain [dict get $domain_of [$flop getName]]
  set nearest [lrange [lsort -integer -index 1 [lmap other [dict get $groups $domain] {
    expr {$other eq $flop ? [continue] : [list $other [distance $flop $other]]}
  }]] 0 7]
  set best_gain 0
  foreach entry $nearest {
    set other [lindex $entry 0]
    lassign [dict get $place_of $other] other_port j
    if {$other_port == $port && abs($j - $i) <= 2} continue
    set other_chain [dict get $chains $other_port]
    set successor [lindex $chain [expr {$i + 1}]]
    if {([synchronizer $other] && $i + 1 == [llength $chain] - 1)
        || ([synchronizer $successor] && ($j == 0 || $j == [llength $other_chain] - 1))} continue
    set before [expr {[link_cost $chain $i $port] + [link_cost $chain [expr {$i + 1}] $port]
      + [link_cost $other_chain [expr {$j - 1}] $other_port] + [link_cost $other_chain $j $other_port]}]
    set trial_chain [lreplace $chain [expr {$i + 1}] [expr {$i + 1}] $other]
    set trial_other [lreplace [expr {$other_port == $port ? $trial_chain : $other_chain}] $j $j $successor]
    if {$other_port == $port} {
      set trial_chain $trial_other
    }
    set after [expr {[link_cost $trial_chain $i $port] + [link_cost $trial_chain [expr {$i + 1}] $port]
      + [link_cost $trial_other [expr {$j - 1}] $other_port] + [link_cost $trial_other $j $other_port]}]
    if {$before - $after > $best_gain} {
      set best_gain [expr {$before - $after}]
      set best [list $other $other_port $j $successor]
    }
  }
  if {$best_gain > 0} {
    lassign $best other other_port j successor
    dict set chains $port [lreplace [dict get $chains $port] [expr {$i + 1}] [expr {$i + 1}] $other]
    dict set chains $other_port [lreplace [dict get $chains $other_port] $j $j $successor]
    dict set place_of $other [list $port [expr {$i + 1}]]
    dict set place_of $successor [list $other_port $j]
    incr trades
  }
}

# SYNCHRONIZER PAIRS
# A first stage must feed its second stage and nothing else, so the second
# stage follows it on the chain, moved there from wherever it was. A chain
# that then starts or ends on a synchronizer takes its nearest other flop
# to that end.
set flop_named [dict create]
foreach flop $flops {
  dict set flop_named [$flop getName] $flop
}
proc second_stage {flop} {
  if {![regexp {^(.*/u_\w*sync/)stage1(\\\[\d+\\\])?\$} [$flop getName] -> prefix index]} {
    return ""
  }
  foreach name [dict keys $::flop_named] {
    if {[string first "${prefix}sync_out$index\$" $name] == 0} {
      return [dict get $::flop_named $name]
    }
  }
  error "stitch: no second stage for [$flop getName]"
}

set pairs 0
dict for {port chain} $chains {
  foreach flop $chain {
    set second [second_stage $flop]
    if {$second eq ""} continue
    dict for {other_port other_chain} $chains {
      set index [lsearch -exact $other_chain $second]
      if {$index >= 0} {
        dict set chains $other_port [lreplace $other_chain $index $index]
      }
    }
    set chain [dict get $chains $port]
    dict set chains $port [linsert $chain [expr {[lsearch -exact $chain $flop] + 1}] $second]
    incr pairs
  }
}
dict for {port chain} $chains {
  set others [lsearch -all -exact [lmap flop $chain {synchronizer $flop}] 0]
  if {[synchronizer [lindex $chain 0]]} {
    set index [lindex $others 0]
    set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
  }
  if {[synchronizer [lindex $chain end]]} {
    set index [lindex $others end]
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  dict set chains $port $chain
}

# CONSTANT ON SCAN_OUT
# Synthesis leaves a tie cell, sometimes behind buffers, on every scan_out
# bit. The cone is removed back to the tie, and anything else there stops
# the stage.
proc loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc remove_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master]} {
      $iterm disconnect
      odb::dbInst_destroy $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[loads $input] == 0} {
        remove_constant $input
        odb::dbNet_destroy $input
      }
    } else {
      error "stitch: [$net getName] is driven by $master [$inst getName], not by a constant"
    }
  }
}

# A gate that lands in a placement region joins that region's group, since
# legalization keeps every other cell out of it.
proc join_region {inst x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

# STITCH
# SI of the first flop takes the scan_in port's own buffer, each later SI
# the QN of the flop before, and the last QN reaches scan_out through an AND
# with scan_en and an output buffer. The scan_en port drives only buffers:
# its port buffer and, at the top, the partitions' branch (global
# placement), so the gates take the port buffer's output. On the port's own
# net they would meet the port with no buffer between, which sign-off's port
# buffer check fails.
set scan_en [[$block findBTerm scan_en] getNet]
set enable_loads [lmap term [$scan_en getITerms] {
  if {[string match scan_en_partitions* [[$term getInst] getName]]} continue
  set term
}]
if {[llength $enable_loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  error "stitch: the scan_en port drives [llength $enable_loads] loads besides the partitions' branch, not one port buffer"
}
set scan_en [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]   ;# each scan port gets its own buffer
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates [dict create]
set stitched [dict create]
set wires {}
set lines {}

dict for {port chain} $chains {
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$port]
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$port]
  [$input_buffer findITerm Y] connect $previous
  lassign [pin_centre "scan_in\[$port\]"] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$input_buffer getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y - $row_height / 2))}]
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED
  join_region $input_buffer $x $y
  set wire 0
  set from [pin_centre "scan_in\[$port\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    dict set stitched [$flop getName] $port
    set to [centre $flop]
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set from $to
  }

  set out [[$block findBTerm "scan_out\[$port\]"] getNet]
  remove_constant $out
  set gate [odb::dbInst_create $block $gate_master scan_gate_$port]
  set gated [odb::dbNet_create $block scan_gated_$port]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out

  lassign [pin_centre "scan_out\[$port\]"] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y - $row_height / 2))}]
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    join_region $inst $x $y
  }
  dict set gates $port $gate
  set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]

  dict set wires $port [expr {$wire / 1e3}]
  dict set lines $port [format "stitch: chain %3d  %3d flops  %s  %6.0f um  first %s  last %s" $port [llength $chain] \
    [dict get $domain_of [[lindex $chain 0] getName]] [dict get $wires $port] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

foreach port [lsort -integer [dict keys $lines]] {
  puts [dict get $lines $port]
}

# LEGALIZATION
# Only the new gates are off the rows. The removed tie cells leave room
# beside the ports.
detailed_placement
check_placement -verbose
set moved [lmap {port gate} $gates {
  lassign [pin_centre "scan_out\[$port\]"] x y
  lassign [centre $gate] gate_x gate_y
  expr {(abs($gate_x - $x) + abs($gate_y - $y)) / 1e3}
}]

# CHECKS
set unstitched [lmap flop $flops {
  expr {[dict exists $stitched [$flop getName]] ? [continue] : [$flop getName]}
}]
set lengths [lmap chain [dict values $chains] {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "stitch: %d flops in %d chains of %d to %d, chain wire up to %.0f um, gates up to %.1f um from their ports" \
  [dict size $stitched] [dict size $chains] $shortest $longest \
  [tcl::mathfunc::max {*}[dict values $wires]] [tcl::mathfunc::max {*}$moved]]
set over 0
dict for {port chain} $chains {
  for {set i 0} {$i < [llength $chain]} {incr i} {
    incr over [expr {[link_cost $chain $i $port] > 0}]
  }
}
puts [format "stitch: wire beyond the QN allowance %.0f um in band order, %.0f um after reordering and %d trades, on %d flops, %d synchronizer pairs kept together" \
  [expr {$plain_wire / 1e3}] \
  [expr {[tcl::mathop::+ {*}[dict values [dict map {port chain} $chains {excess_wire $chain 0 [llength $chain] [dict get $targets $port]}]]] / 1e3}] \
  $trades $over $pairs]
if {[llength $unstitched] > 0} {
  error "stitch: [llength $unstitched] flops on no chain, first [lrange $unstitched 0 4]"
}
if {$longest > $limit} {
  error "stitch: a chain of $longest flops, over $limit"
}

write_stage 3_3_stitch
