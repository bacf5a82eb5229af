source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/3_3_stitch.odb {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The platform estimates clock wires at the lower layers' resistance, while
# the tree is routed on M5 and up.
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# CLOCK GATE SPLIT
# The tree builder puts a deep tree of its own below a gate with many
# registers and clocks the gate early to make up for it, so the gate's enable
# path loses most of the tree's delay. Such gates are split into copies of at
# most gate_fanout registers each, by location, and each copy stands among its
# registers. The copies share the enables, so the function is unchanged.
proc split_by_location {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set points [lmap term $terms {
    lassign [$term getAvgXY] found x y
    list $x $y $term
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$wide ? 0 : 1}] $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc centre {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [$term getAvgXY] found term_x term_y
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

set gate_master [[ord::get_db] findMaster $gate_cell]
set gate_groups {}
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap term [$gated getITerms] {
    if {[$term getInst] eq $gate} continue
    set term
  }]
  if {[llength $loads] > 4} {
    $gate swapMaster $gate_master
  }
  if {[llength $loads] <= $gate_fanout} {
    lappend gate_groups $loads
    continue
  }
  set groups [split_by_location $loads $gate_fanout]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      [$copy findITerm GCLK] connect $net
      foreach term $group {
        $term disconnect
        $term connect $net
      }
      incr copies
    }
    lassign [centre $group] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    lappend gate_groups $group
    incr index
  }
}
puts "cts: $copies clock gate copies"
detailed_placement -max_displacement $max_displacement

# Each copy drives its registers through one buffer at their centre, because
# a gate alone drove the wire of twelve spread registers with 110 ps edges.
set gate_buffers 0
foreach group $gate_groups {
  if {[llength $group] <= 4} continue
  lassign [centre $group] x y
  set net [[lindex $group 0] getNet]
  insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -buffer_cell $gate_buffer \
    -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name gate_buffer_$gate_buffers \
    -net_name gate_buffer_${gate_buffers}_net
  incr gate_buffers
}
puts "cts: $gate_buffers gate buffers"
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# The region group whose region holds a point, or NULL.
proc region_group {x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# PARTITION CLOCK BRANCH PATHS
# A point partition_access um outside a block pin, on the side of the block
# edge that the pin sits on.
proc access_point {pin distance} {
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]
  set step [expr {int($distance * 1e3)}]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -real -index 0 [list [list [lindex $gaps 0] west] [list [lindex $gaps 1] east] \
    [list [lindex $gaps 2] south] [list [lindex $gaps 3] north]]] 0 1]
  switch $side {
    west  { return [list [expr {[$box xMin] - $step}] $y] }
    east  { return [list [expr {[$box xMax] + $step}] $y] }
    south { return [list $x [expr {[$box yMin] - $step}]] }
    north { return [list $x [expr {[$box yMax] + $step}]] }
  }
}

proc path_length {points} {
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# The shortest path of at most three legs from one point to another that
# keeps clear of every block: the two L-shaped paths, then Z-shaped paths
# whose middle leg runs down the middle of a gap between the blocks' edges.
proc branch_path {from to blocks clearance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x0 $y1] $to] [list $from [list $x1 $y0] $to]]
  set margin [expr {int($clearance * 1e3)}]
  foreach axis {0 1} {
    set edges [list [lindex $from $axis] [lindex $to $axis]]
    foreach box $blocks {
      lappend edges [expr {[lindex $box $axis] - $margin}] [expr {[lindex $box [expr {$axis + 2}]] + $margin}]
    }
    set edges [lsort -integer -unique $edges]
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set middle [expr {([lindex $edges [expr {$index - 1}]] + [lindex $edges $index]) / 2}]
      if {$axis == 0} {
        lappend candidates [list $from [list $middle $y0] [list $middle $y1] $to]
      } else {
        lappend candidates [list $from [list $x0 $middle] [list $x1 $middle] $to]
      }
    }
  }
  # Of paths within a micrometre of the same length, the one whose legs
  # before the last keep furthest from the blocks wins: it stays out of the
  # strips beside the partitions, where their port buffers stand.
  set best {}
  foreach points $candidates {
    set clear 1
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[leg_distance [lindex $points [expr {$index - 1}]] [lindex $points $index] $blocks] < $margin} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set length [path_length $points]
    set room inf
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
      set room [expr {min($room, [leg_distance [lindex $points [expr {$index - 1}]] [lindex $points $index] $blocks])}]
    }
    if {$best eq "" || $length < [lindex $best 0] - 1000
        || ($length <= [lindex $best 0] + 1000 && $room > [lindex $best 1])} {
      set best [list $length $room $points]
    }
  }
  if {$best eq ""} {
    error "cts: no clock branch path from $from to $to clear of the partitions"
  }
  return [lindex $best 2]
}

# The distance from a horizontal or vertical leg to the nearest block, in
# database units.
proc leg_distance {from to blocks} {
  lassign $from x0 y0
  lassign $to x1 y1
  set lx [expr {min($x0, $x1)}]
  set hx [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set hy [expr {max($y0, $y1)}]
  set nearest inf
  foreach box $blocks {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $hx, $lx - $bx1)}]
    set dy [expr {max(0, $by0 - $hy, $ly - $by1)}]
    set nearest [expr {min($nearest, max($dx, $dy))}]
  }
  return $nearest
}

# The point that lies a given distance along a path.
proc point_along {points distance} {
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg || $index == [llength $points] - 1} {
      set share [expr {$leg > 0 ? min(1.0, double($distance) / $leg) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

# PARTITION CLOCK PINS
# A partition's registers sit a whole tree behind its clk pin, so the pins
# come off the top's tree here. Each pin gets a branch of its own from the
# root, whose delay scales over the corners as the top's tree does.
set partition_pins {}
foreach inst [$block getInsts] {
  if {![info exists partition_masters] || [[$inst getMaster] getName] ni $partition_masters} continue
  set pin [$inst findITerm clk]
  lappend partition_pins $pin
  set clock_root [$pin getNet]
  $pin disconnect
}

# TEST CLOCK FEED
# In test mode the tck registers run on clk through the clock mux. Fed from
# a leaf of clk's tree, they came a whole mux and tree behind clk's own
# registers, so the mux's clk input comes off the port net on a net of its
# own here, and is delayed to clk's mean arrival once the tree is built.
set clock_port_net [[$block findBTerm clk] getNet]
set mux_pins [lmap term [$clock_port_net getITerms] {
  set master [[$term getInst] getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  set term
}]
foreach pin $mux_pins {
  $pin disconnect
}

# TREE
# The tree builder's dummy loads drew 0.18 mW in the bank (trial-1.2), and
# without them its leaf arrivals spread no wider, so none are used.
# A level with clock_leaf_buffer drives its register clusters with that
# cell. None does: the arbiter's 88 leaf buffers were BUFx8 in release-1.2,
# and BUFx4 in their place drew 0.15 mW less at TT under the workload on
# that database (4.03 to 3.88 mW, sign-off's power script with the cells
# swapped), but with BUFx4 leaves the tree stage's balance put a BUFx4 in
# front of the result registers' leaf (20 loads, 40 ps), 14 ps after the
# tree's mean, and the change stage left res_status[1] at -5.7 ps of setup
# against its share less the output margin on the extraction (run
# release-1.2b, stopped there).
# Only the root nets get a tree. Each gate copy drives its few registers
# directly, so it is clocked with them and its enable keeps the cycle. The
# SRAMs share the gates' branch of the tree, which clocks them one gate delay
# before the registers.
clock_tree_synthesis \
  -clk_nets $clock_tree_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[expr {[info exists clock_leaf_buffer] ? [list -sink_clustering_buffer $clock_leaf_buffer] : {}}] \
  {*}[expr {[info exists clock_gate_cluster_size] ? [list -macro_clustering_size $clock_gate_cluster_size \
    -macro_clustering_max_diameter $clock_gate_cluster_diameter] : {}}] \
  -dont_use_dummy_load \
  -repair_clock_nets

if {[llength $partition_pins]} {
  set partition_net [odb::dbNet_create $block partition_clk]
  set driver_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] partition_clk_root]
  [$driver_root findITerm A] connect $clock_root
  [$driver_root findITerm Y] connect $partition_net
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_x [$port_box xMin]
  set root_y [expr {[$port_box yMax] + 2000}]
  $driver_root setLocation $root_x $root_y
  $driver_root setPlacementStatus PLACED

  # Each branch follows a path of horizontal and vertical legs from the root
  # to a point just outside its pin that crosses no partition, with a
  # repeater every partition_branch_step um or less, so that cells and not
  # wire make its delay. Each repeater joins the region that it stands in.
  # The branches once ran up the middle column and across to the pin, through
  # the arbiter: legalization took the repeaters out of it, up to 70 um from
  # their places, and the gaps got an extra small buffer from the clock net
  # repair, which put u_bank0's registers 134 ps after the top's at SS in the
  # closing run against 74 ps estimated here.
  set blocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set branch_master [[ord::get_db] findMaster $partition_branch_buffer]
  set repeaters 0
  foreach pin $partition_pins {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [access_point $pin $partition_access] end_x end_y
    set legs [branch_path [list $root_x $root_y] [list $end_x $end_y] $blocks $partition_clearance]
    set length [path_length $legs]
    # The last repeater stands at the branch's end, beside the pin: in
    # trial-1.2 the north banks' last legs ran 66 um to their pins and had
    # 103 and 122 ps edges at TT on the extraction, and the change stage's
    # copy of their drivers then put both banks 15 to 20 ps earlier than
    # its own balance had counted.
    set count [expr {max(1, int(ceil($length / ($partition_branch_step * 1e3))))}]
    puts [format "cts: %s clock branch %.1f um over %d legs, %d repeaters" $name [expr {$length / 1e3}] \
      [expr {[llength $legs] - 1}] [expr {$count + 1}]]
    set input $partition_net
    for {set index 0} {$index <= $count} {incr index} {
      lassign [point_along $legs [expr {$index * $length / $count}]] x y
      set repeater [odb::dbInst_create $block $branch_master partition_clk_${name}_$index]
      set output [odb::dbNet_create $block partition_clk_${name}_${index}_net]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $input
      [$repeater findITerm Y] connect $output
      $repeater setLocation [expr {int($x)}] [expr {int($y)}]
      $repeater setPlacementStatus PLACED
      set group [region_group $x $y]
      if {$group ne "NULL"} {
        $group addInst $repeater
      }
      set input $output
      incr repeaters
    }
    $pin connect $input
  }
  puts "cts: $repeaters repeaters on the partitions' clock branches"
  repair_clock_nets -max_wire_length $partition_clock_wire
  detailed_placement -max_displacement $max_displacement
}

if {[llength $mux_pins]} {
  set feed_net [odb::dbNet_create $block test_clk_feed]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] test_clk_feed_root]
  [$feed findITerm A] connect $clock_port_net
  [$feed findITerm Y] connect $feed_net
  foreach pin $mux_pins {
    $pin connect $feed_net
  }
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  $feed setLocation [$port_box xMin] [expr {[$port_box yMax] + 4000}]
  $feed setPlacementStatus PLACED
  repair_clock_nets -max_wire_length $partition_clock_wire
  detailed_placement -max_displacement $max_displacement
}

# LATENCY BALANCE
# Registers behind a gate copy arrive one gate delay after the free ones. Each
# clock net whose registers arrive early on average gets delay buffers at its
# driver, one for every balance_step that it lies below the level's median,
# or below balance_target where a level sets one.
set_propagated_clock [all_clocks]
set delay_buffers 0
source $root/flow/clock_balance.tcl

# The clock gate that drives a net, directly or through its gate buffer, or
# NULL.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![string match gate_buffer_* [$driver getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Balanced registers by clock net, as {arrival name pin}
proc register_groups {arrivals} {
  set groups {}
  foreach inst [$::block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} "[$inst getName]/CLK"]
    if {![dict exists $arrivals $name]} continue
    dict lappend groups [[$clock_pin getNet] getName] [list [dict get $arrivals $name] $name $clock_pin]
  }
  return $groups
}

# Where a partition's registers come after balance_target at the slow
# corner, on their branch and their own insertion, the top's registers are
# balanced to the latest partition instead. The branches can only be
# delayed, and the north banks' are the longest (267 um).
if {[info exists balance_target] && [llength $partition_pins]} {
  estimate_parasitics -placement
  set latest 0.0
  foreach {clock registers} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $registers {
      set name [string map {\\ {}} [get_full_name $pin]]
      if {![regexp {^(u_\w+)/clk$} $name -> instance]} continue
      set master [[[$block findInst $instance] getMaster] getName]
      set latest [expr {max($latest, [dict get $corners slow] * 1e12 + [partition_insertion $master slow])}]
    }
  }
  puts [format "cts: latest partition registers at %.1f ps at the slow corner, balance target %.1f ps" \
    $latest $balance_target]
  set balance_target [expr {max($balance_target, $latest)}]
}

# REGISTER TREE DELAY
# A level with register_delay_buffer delays its registers once, on a chain
# between the clk port net and each tree built for them (the gates' and the
# free registers'), rather than on each leaf net (759 balance buffers at the
# top in release-1.1b). A chain stops at the target mean of its tree's
# registers, or earlier where its late leaf nets would come more than
# register_delay_late after the target. The late leaf nets are those past
# the register_delay_share of the tree's leaf nets in arrival, so that a few
# outliers do not hold the chain. In trial-1.2 one chain for both trees
# stopped at one cell on two u_mbist leaf nets of the free registers' tree,
# which comes 100 ps after the gates', and left 114 trims. The trims below
# raise the rest.
set tree_roots {}

# Tree nodes from a net's driver up to the register tree's root
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    lappend path $inst
    if {$inst in $::tree_roots} break
    set net [$input getNet]
  }
  return $path
}

if {[info exists register_delay_buffer] && [info exists balance_target]} {
  # The trees fork below the repeaters that the clock net repair put on
  # the port net.
  set fork $clock_port_net
  while 1 {
    set tree_pins [lmap term [$fork getITerms] {
      if {![$term isInputSignal] || [[$term getInst] getName] in {partition_clk_root test_clk_feed_root}} continue
      set term
    }]
    set single [lindex $tree_pins 0]
    if {[llength $tree_pins] != 1 || ![regexp {^BUF} [[[$single getInst] getMaster] getName]]} break
    set fork [[[$single getInst] findITerm Y] getNet]
  }
  set tree_roots [lmap term $tree_pins {$term getInst}]
  foreach pin $tree_pins {
    set tree_root [$pin getInst]
    set load [get_pins [string map {\\ {}} "[$tree_root getName]/[[$pin getMTerm] getName]"]]
    lassign [$pin getAvgXY] found x y
    set chain 0
    set cell_delay 0.0
    while 1 {
      set times {}
      set leaf_means {}
      dict for {net_name registers} [register_groups [register_arrivals $balanced_clocks placement]] {
        if {[lindex [tree_path [$block findNet $net_name]] end] ne $tree_root} continue
        set values [lmap register $registers {lindex $register 0}]
        lappend times {*}$values
        lappend leaf_means [expr {[mean $values] * 1e12}]
      }
      if {![llength $times]} break
      set leaf_means [lsort -real $leaf_means]
      set latest [lindex $leaf_means [expr {int($register_delay_share * ([llength $leaf_means] - 1))}]]
      set mean_time [expr {[mean $times] * 1e12}]
      if {$chain > 0} {
        set cell_delay [expr {$mean_time - $previous}]
      }
      set previous $mean_time
      set short [expr {min($balance_target - $mean_time, $balance_target + $register_delay_late - $latest)}]
      puts [format "cts: %d registers under %s, mean %.1f ps, late leaf nets from %.1f ps, %d delay cells ahead" \
        [llength $times] [$tree_root getName] $mean_time $latest $chain]
      if {$short < $cell_delay / 2.0 || $chain >= 20} break
      insert_buffer -load_pins $load -buffer_cell $register_delay_buffer \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
        -buffer_name register_delay_ -net_name register_delay_net_
      incr chain
    }
  }
}

# Two passes, the first short of the target, because the last buffer of a
# chain drives the whole leaf and adds more than one step. Under a register
# delay chain, a tree node takes the buffers that every leaf net below it
# needs, in front of its input, so that the trims stay few.
foreach share {0.6 1.0} {
  set arrivals [register_arrivals $balanced_clocks placement]
  set by_net [register_groups $arrivals]
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  if {[info exists balance_target]} {
    set median [expr {$balance_target * 1e-12}]
  }
  set counts {}
  set anchors {}
  dict for {net_name registers} $by_net {
    set values [lmap register $registers {lindex $register 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set counts $net_name [expr {max(0, int(($median - $mean) / ($balance_step * 1e-12) * $share + 0.5 * ($share == 1.0)))}]
    set gate NULL
    if {[info exists balance_before_gates] && $balance_before_gates} {
      set gate [clock_gate_of [$block findNet $net_name]]
    }
    dict set anchors $net_name $gate
  }

  # Shared trims
  set shared {}
  set paths {}
  if {[llength $tree_roots]} {
    dict for {net_name count} $counts {
      set gate [dict get $anchors $net_name]
      set path [tree_path [expr {$gate ne "NULL" ? [[$gate findITerm CLK] getNet] : [$block findNet $net_name]}]]
      dict set paths $net_name $path
      foreach inst $path {
        set key [$inst getName]
        dict set shared $key [expr {[dict exists $shared $key] ? min([dict get $shared $key], $count) : $count}]
      }
    }
    set nodes {}
    dict for {net_name path} $paths {
      for {set index 0} {$index < [llength $path]} {incr index} {
        set inst [lindex $path $index]
        set above [expr {$index + 1 < [llength $path] ? [dict get $shared [[lindex $path $index+1] getName]] : 0}]
        dict set nodes [$inst getName] [list $inst [expr {[dict get $shared [$inst getName]] - $above}]]
      }
      if {[llength $path]} {
        dict set counts $net_name [expr {[dict get $counts $net_name] - [dict get $shared [[lindex $path 0] getName]]}]
      }
    }
    dict for {name node} $nodes {
      lassign $node inst count
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      lassign [$input getAvgXY] found x y
      for {set index 0} {$index < $count} {incr index} {
        set name "balance_${delay_buffers}"
        insert_buffer -load_pins [get_pins [string map {\\ {}} [$inst getName]]/[[$input getMTerm] getName]] \
          -buffer_cell $balance_buffer -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
          -buffer_name $name -net_name ${name}_net
        incr delay_buffers
      }
    }
  }

  # Only the registers of a net move behind its delay buffers, never the
  # clock buffers that share it. Where a level asks for it, registers behind
  # a gate copy take their delay in front of the gate, so that the gate moves
  # with them and its enable keeps the cycle.
  dict for {net_name registers} $by_net {
    set count [dict get $counts $net_name]
    set gate [dict get $anchors $net_name]
    if {$gate ne "NULL"} {
      set pins [get_pins [string map {\\ {}} [$gate getName]]/CLK]
      lassign [[$gate findITerm CLK] getAvgXY] found x y
    } else {
      set pins [get_pins [lmap register $registers {lindex $register 1}]]
      lassign [centre [lmap register $registers {lindex $register 2}]] x y
    }
    for {set index 0} {$index < $count} {incr index} {
      set name "balance_${delay_buffers}"
      insert_buffer -load_pins $pins -buffer_cell $balance_buffer \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name $name -net_name ${name}_net
      incr delay_buffers
    }
  }
}
puts [format "cts: median latency %.1f ps, %d delay buffers" [expr {$median * 1e12}] $delay_buffers]
detailed_placement -max_displacement $max_displacement

# TEST MODE BALANCE
if {[llength $mux_pins]} {
  balance_test_feed cts $mux_pins placement 0
  detailed_placement -max_displacement $max_displacement
}

# PARTITION BALANCE
# A partition's registers should meet the top's at both corners. Its own
# insertion comes with its views, and delay buffers go in front of its clk
# pin while the top's registers still arrive more than half a step later at
# both corners. The step is finer than the 20 ps envelope of the four banks,
# so that this stage holds the envelope on its estimates.
proc corner_arrivals {} {
  estimate_parasitics -placement
  set top {slow {} fast {}}
  set pins {}
  foreach {clock registers} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $registers {
      set name [string map {\\ {}} [get_full_name $pin]]
      if {[regexp {^(u_\w+)/clk$} $name -> instance]} {
        dict set pins $instance $corners
        continue
      }
      dict for {corner time} $corners {
        dict lappend top $corner $time
      }
    }
  }
  return [list [dict map {corner times} $top {mean $times}] $pins]
}

set partition_buffers 0
foreach pin $partition_pins {
  set inst [$pin getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set own [dict create slow [partition_insertion $master slow] fast [partition_insertion $master fast]]
  while 1 {
    lassign [corner_arrivals] top pins
    if {![dict exists $pins $name]} {
      error "cts: clk does not reach $name/clk"
    }
    set gaps [dict map {corner mean} $top {
      expr {($mean - [dict get $pins $name $corner]) * 1e12 - [dict get $own $corner]}
    }]
    puts [format "cts: %s registers %.1f ps before the top's at the slow corner, %.1f ps at the fast one" \
      $name [dict get $gaps slow] [dict get $gaps fast]]
    if {[dict get $gaps slow] < $partition_delay_step / 2.0
        || [dict get $gaps fast] < $partition_delay_step * $fast_share / 2.0
        || $partition_buffers >= 100} break
    lassign [$pin getAvgXY] found x y
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $partition_delay_buffer \
      -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
      -buffer_name partition_delay_$partition_buffers -net_name partition_delay_${partition_buffers}_net
    incr partition_buffers
  }
}
detailed_placement -max_displacement $max_displacement

# The port budgets are read again against the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# SCAN ORDER
source $root/flow/scan_order.tcl

# TIMING REPAIR
# Scan enable is released here, so that the shift paths (QN to SI) and its
# own paths to the SE pins, the clock gates and the SRAM enables get hold
# repair against the same minimum delay of 0 that shift gives it. Its setup
# is timed in shift at 5 ns against the shift budgets, so its paths and the
# chain ends to scan_out are kept out of this setup repair at 1 ns.
# The scan inputs stay in it: sign-off times them into SI at 1 ns in func,
# and the arbiter's, repaired for hold with no setup check, missed by 85 ps
# in trial-1.2.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_ports scan_out*]
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization [expr {100 * $place_density + 10}]
repair_hold $hold_margin [expr {100 * $place_density + 15}] $port_hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 4_1_cts
set stage 4_1_cts
source $root/flow/report.tcl
