set out $::env(TME_CLOCK_OUT)
file mkdir $out
set limit 40.0                  ;# ps between separately built trees
set corners [expr {[info exists ::env(TME_CLOCK_CORNERS)] ? $::env(TME_CLOCK_CORNERS) : {slow fast}}]
set pairs {
  {top u_bank0} {top u_bank1} {top u_bank2} {top u_bank3} {top u_arbiter}
  {u_bank0 u_arbiter} {u_bank1 u_arbiter} {u_bank2 u_arbiter} {u_bank3 u_arbiter}
}

proc ps {value} {
  return [format %.1f $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# FLAT
# Each partition's registers see the top's arrival at its clk pin plus its own
# insertion. Skew between two trees is the worse of late against early mean
# arrival in either direction, less the pessimism of the top's path that the
# two share.
if {[info exists ::env(TME_CLOCK_STEP)] && $::env(TME_CLOCK_STEP) eq "flat"} {
  set failures {}
  set lines {}
  lappend lines [format "%-6s %-22s %9s %9s %9s %9s  %s" corner "pair or tree" late early offset skew verdict]
  foreach corner $corners {
    set levels {}
    foreach level {tme_top tme_bank tme_arbiter} {
      set file $out/${level}_$corner.tcl
      if {![file readable $file]} {
        lappend failures "$level $corner: no measurement, $file is missing"
        continue
      }
      set channel [open $file]
      dict set levels $level [read $channel]
      close $channel
    }
    if {[dict size $levels] < 3} continue

    set top [dict get $levels tme_top]
    set trees [dict create top [list [dict get $top late_mean] [dict get $top early_mean]]]
    foreach {instance level} {u_bank0 tme_bank u_bank1 tme_bank u_bank2 tme_bank u_bank3 tme_bank u_arbiter tme_arbiter} {
      lassign [dict get $top macros $instance/clk] pin_late pin_early
      dict set trees $instance [list \
        [expr {$pin_late + [dict get $levels $level late_mean]}] \
        [expr {$pin_early + [dict get $levels $level early_mean]}]]
    }

    foreach pair $pairs {
      lassign $pair first second
      lassign [dict get $trees $first] first_late first_early
      lassign [dict get $trees $second] second_late second_early
      set credit [dict get $top credit $pair]
      set offset [expr {$second_late - $first_late}]
      set skew [expr {max($first_late - $second_early, $second_late - $first_early) - $credit}]
      set verdict [expr {$skew <= $limit ? "ok" : "over $limit ps"}]
      if {$skew > $limit} {
        lappend failures "$corner $first-$second: skew [ps $skew] ps, limit $limit ps"
      }
      lappend lines [format "%-6s %-22s %9s %9s %9s %9s  %s" $corner "$first-$second" \
        "" "" [ps $offset] [ps $skew] $verdict]
    }
    foreach tree {top u_bank0 u_bank1 u_bank2 u_bank3 u_arbiter} {
      lassign [dict get $trees $tree] late early
      lappend lines [format "%-6s %-22s %9s %9s" $corner "$tree registers" [ps $late] [ps $early]]
    }
  }

  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines "clock levels: [llength $failures] failures"
  puts [join $lines \n]
  set channel [open $out/flat.txt w]
  puts $channel [join $lines \n]
  close $channel
  exit [expr {[llength $failures] > 0}]
}

# LEVEL
# One level at one corner, from a database that holds its tree.
set corner $::env(TME_CLOCK_CORNER)
set odb $::env(TME_CLOCK_ODB)
source $::env(TME_ROOT)/flow/common.tcl
set result $out/${level}_$corner.tcl
file delete $result
if {![file readable $odb]} {
  puts "FAIL $level: no database with a clock tree, $odb does not exist"
  exit 1
}
if {[regexp {^([0-9])_} [file tail $odb] -> stage] && $stage < 4} {
  puts "FAIL $level: [file tail $odb] is from before clock tree synthesis"
  exit 1
}

# A partition's insertion is measured from its clk pin without a driving
# cell, because in the top a tree buffer drives that pin.
if {$level ne "tme_top"} {
  set ::tme_timing_view 1
}
read_stage $odb $corner 1

# PARASITICS
# A routed level is read with its sign-off run's extraction at the corner.
# Without a file named, the placement estimate stands in, for a database from
# before routing.
set spef [expr {[info exists ::env(TME_CLOCK_SPEF)] ? $::env(TME_CLOCK_SPEF) : ""}]
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {![file readable $spef]} {
    puts "FAIL $level: no parasitics, $spef does not exist"
    exit 1
  }
  read_spef $spef
  set parasitics "extracted, [file tail [file dirname [file dirname $spef]]]/[file tail $spef]"

  # Dummy clock loads drive no net, so only drivers with loads count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
    puts "FAIL $level: no annotation count in the report: [lindex $annotation 0]"
    exit 1
  }
  set unannotated {}
  foreach name [lrange $annotation 1 $count] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      lappend unannotated [string trim $name]
    }
  }
  if {[llength $unannotated]} {
    puts "FAIL $level: [llength $unannotated] drivers with loads and without parasitics in $spef: [lrange $unannotated 0 9]"
    exit 1
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set sinks [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$sinks > 64} {
  puts "FAIL $level: clk has no tree, its port drives $sinks pins"
  exit 1
}

# ARRIVALS
# Rise arrival in ps of clk at a pin, {late early}, with the SDC's derates.
proc arrival {pin {edge rise}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} continue
      set time [expr {1e12 * [$path arrival]}]
      set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
    $paths finish
    lappend times $found
  }
  return $times
}

proc clock_path {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [lreverse [lmap step [$path pins] {get_full_name $step}]]
}

# SRAMs and partitions have timing checks but are macros, so they are
# counted apart from the registers.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $masters [[[$pin instance] cell] name]]} continue
  lassign [arrival $pin] late early
  if {$late eq "" || $early eq ""} continue
  dict set registers [get_full_name $pin] [list $late $early]
}
if {![dict size $registers]} {
  puts "FAIL $level: no register is clocked by clk"
  exit 1
}
set late [lmap {name times} $registers {lindex $times 0}]
set early [lmap {name times} $registers {lindex $times 1}]
set measured [dict create \
  registers [dict size $registers] parasitics $parasitics \
  late_min [tcl::mathfunc::min {*}$late] late_max [tcl::mathfunc::max {*}$late] late_mean [mean $late] \
  early_min [tcl::mathfunc::min {*}$early] early_mean [mean $early]]

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  lassign [arrival $pin] pin_late pin_early
  if {$pin_late eq ""} {
    puts "FAIL $level: clk does not reach [$inst getName]/clk"
    exit 1
  }
  dict set macros [$inst getName]/clk [list $pin_late $pin_early]
}
dict set measured macros $macros

# COMMON PATHS
# The top's path to each partition pin is compared with its path to the
# register nearest the mean arrival, which the port budgets count from, and
# with the other partitions' pins. The credit is late less early arrival at
# the last pin that two paths share.
if {$level eq "tme_top"} {
  set target [dict get $measured late_mean]
  set reference [lindex [lsort -real -index 1 [lmap {name times} $registers {
    list $name [expr {abs([lindex $times 0] - $target)}]
  }]] 0 0]
  set paths [dict create top [clock_path [get_pins $reference]]]
  foreach instance {u_bank0 u_bank1 u_bank2 u_bank3 u_arbiter} {
    dict set paths $instance [clock_path [get_pins $instance/clk]]
  }
  foreach pair $pairs {
    lassign $pair first second
    set common ""
    foreach one [dict get $paths $first] other [dict get $paths $second] {
      if {$one ne $other} break
      set common $one
    }
    set credit 0.0
    if {$common ne ""} {
      set times [arrival [sta::find_pin $common]]
      if {[lindex $times 0] eq ""} {
        set times [arrival [sta::find_pin $common] fall]
      }
      if {[lindex $times 0] ne ""} {
        set credit [expr {[lindex $times 0] - [lindex $times 1]}]
      }
    }
    dict set measured common $pair $common
    dict set measured credit $pair $credit
  }
  dict set measured reference $reference
}

set channel [open $result w]
puts $channel $measured
close $channel

# REPORT
set report $out/${level}_$corner.txt
set channel [open $report w]
puts $channel "$level at $corner, [file tail $odb], $parasitics, propagated clocks, SDC derates"
puts $channel ""
puts $channel [format "%-28s %9s %9s %9s" "clk at" min max mean]
puts $channel [format "%-28s %9s %9s %9s" "registers, late ([dict size $registers])" \
  [ps [dict get $measured late_min]] [ps [dict get $measured late_max]] [ps [dict get $measured late_mean]]]
puts $channel [format "%-28s %9s %9s %9s" "registers, early" \
  [ps [dict get $measured early_min]] "" [ps [dict get $measured early_mean]]]
puts $channel [format "%-28s %9s" "spread, late" [ps [expr {[dict get $measured late_max] - [dict get $measured late_min]}]]]
if {[dict size $macros]} {
  puts $channel ""
  puts $channel [format "%-28s %9s %9s %12s %12s" "macro clock pin" late early "to late mean" "to late min"]
}
dict for {pin times} $macros {
  lassign $times pin_late pin_early
  puts $channel [format "%-28s %9s %9s %12s %12s" $pin [ps $pin_late] [ps $pin_early] \
    [ps [expr {$pin_late - [dict get $measured late_mean]}]] [ps [expr {$pin_late - [dict get $measured late_min]}]]]
}
if {$level eq "tme_top"} {
  puts $channel ""
  puts $channel "reference register [dict get $measured reference]"
  dict for {pair common} [dict get $measured common] {
    puts $channel [format "%-22s shares %s, credit %s ps" [join $pair -] $common [ps [dict get $measured credit $pair]]]
  }
}
puts $channel ""
close $channel
report_clock_skew >> $report
report_clock_latency -include_internal_latency >> $report

set channel [open $report]
puts [read $channel]
close $channel
