set out $::env(TME_CLOCK_OUT)
file mkdir $out
set step [expr {[info exists ::env(TME_CLOCK_STEP)] ? $::env(TME_CLOCK_STEP) : "level"}]

source [file join [file dirname [info script]] levels.tcl]
set level_modes {tme_bank {func shift capture mbist} tme_arbiter {func shift capture}}

proc ps {value} {
  return [format %.1f $value]
}

# LEVEL
# A partition alone, as its own sign-off run times it: its layout and
# extraction from that run, its SDC for the mode, driving cells included.
if {$step eq "level"} {
  set mode $::env(TME_CLOCK_MODE)
  set corner $::env(TME_CLOCK_CORNER)
  set run $::env(TME_CLOCK_RUN)
  source $::env(TME_ROOT)/flow/common.tcl
  set result $out/${level}_${mode}_$corner.tcl
  file delete $result
  set sdc $root/constraints/$level/$mode.sdc
  foreach file [list $run/layout/final.odb $run/parasitics/$corner.spef $sdc] {
    if {![file readable $file]} {
      puts "FAIL $level $mode $corner: $file is missing"
      exit 1
    }
  }
  source $root/scripts/timing_libs.tcl
  source $platform/liberty_suppressions.tcl
  foreach file [concat [timing_liberty_files $corner $out/liberty] [macro_views [dict get {SS slow FF fast} $corner]]] {
    read_liberty $file
  }
  read_db $run/layout/final.odb
  read_spef $run/parasitics/$corner.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set late {}
  set early {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "fakeram_256x128"} continue
    set times [clk_edges $pin]
    if {![llength $times]} continue
    lappend late [lindex $times 0]
    lappend early [lindex $times 1]
  }
  if {![llength $late]} {
    puts "FAIL $level $mode $corner: clk reaches no register with a late and an early arrival"
    exit 1
  }
  set measured [dict create registers [llength $late] \
    late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  set channel [open $result w]
  puts $channel $measured
  close $channel
  puts "$level $mode $corner: [dict get $measured registers] registers, late mean [ps [dict get $measured late]],\
    early mean [ps [dict get $measured early]] ps"
  exit
}

# FLAT
# From the flat sessions: each level's late and early mean, and the credit
# for the clock path that two levels share. The part of a partition's
# spread that its own run does not charge is its late less early mean in
# flat timing less the same in its own run. For each sender and receiver
# the late mean of the sender less that of the receiver, plus the
# receiver's uncharged spread, less the credit, must stay within the
# allowance.
set modes [expr {[info exists ::env(TME_CLOCK_MODES)] ? $::env(TME_CLOCK_MODES) : {func shift capture mbist}}]
set corners [expr {[info exists ::env(TME_CLOCK_CORNERS)] ? $::env(TME_CLOCK_CORNERS) : {SS FF}}]
set sessions $::env(TME_CLOCK_FLAT)
set failures {}
set lines {}
set spreads {}

proc read_flat {file} {
  set found [dict create edges {} credits {}]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      edges { dict set found edges [lindex $fields 1] [lrange $fields 2 3] }
      credit { dict set found credits [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
    }
  }
  close $channel
  return $found
}

lappend lines [format "%-7s %-3s %-20s %-14s %8s %8s %8s %8s %8s %8s  %s" mode cnr "sender-receiver" class \
  "late s" "late r" spread credit skew limit verdict]
foreach mode $modes {
  foreach corner $corners {
    set file $sessions/${mode}_$corner/pins.tsv
    if {![file readable $file]} {
      lappend failures "$mode $corner: no flat measurement, $file is missing"
      continue
    }
    set flat [read_flat $file]
    set edges [dict get $flat edges]
    foreach level [concat top [dict keys $partitions]] {
      if {![dict exists $edges $level]} {
        lappend failures "$mode $corner: $file gives no late and early mean for $level"
      }
    }
    if {[dict size $edges] < 6 || ![dict size [dict get $flat credits]]} {
      lappend failures "$mode $corner: $file gives no credits or too few means"
      continue
    }

    # UNCHARGED SPREAD
    set uncharged [dict create top 0.0]
    foreach {instance level} $partitions {
      set own_mode [expr {$mode in [dict get $level_modes $level] ? $mode : "func"}]
      set own_file $out/${level}_${own_mode}_$corner.tcl
      if {![file readable $own_file]} {
        lappend failures "$mode $corner: no own measurement of $level, $own_file is missing"
        continue
      }
      set channel [open $own_file]
      set own [read $channel]
      close $channel
      lassign [dict get $edges $instance] late early
      set spread [expr {$late - $early - ([dict get $own late] - [dict get $own early])}]
      dict set uncharged $instance $spread
      lappend spreads [join [list $mode $corner $instance [ps $spread] [ps [expr {$late - $early}]] \
        [ps [expr {[dict get $own late] - [dict get $own early]}]]] \t]
    }
    if {[dict size $uncharged] < 6} continue

    # PAIRS
    set pairs {}
    foreach {instance level} $partitions {
      lappend pairs [list top $instance] [list $instance top]
    }
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
      lappend pairs [list $bank u_arbiter] [list u_arbiter $bank]
    }
    foreach pair $pairs {
      lassign $pair sender receiver
      set class [pair_class $sender $receiver]
      set limit [dict get $allowances $class]
      set credit [dict get $flat credits $sender $receiver]
      set sender_late [lindex [dict get $edges $sender] 0]
      set receiver_late [lindex [dict get $edges $receiver] 0]
      set spread [dict get $uncharged $receiver]
      set skew [expr {$sender_late - $receiver_late + $spread - $credit}]
      set verdict ok
      if {$skew > $limit} {
        set verdict "over by [ps [expr {$skew - $limit}]]"
        lappend failures "$mode $corner $sender-$receiver: skew [ps $skew] ps, allowance [ps $limit] ps"
      }
      lappend lines [format "%-7s %-3s %-20s %-14s %8s %8s %8s %8s %8s %8s  %s" $mode $corner "$sender-$receiver" \
        $class [ps $sender_late] [ps $receiver_late] [ps $spread] [ps $credit] [ps $skew] [ps $limit] $verdict]
    }

    # BANK ENVELOPE
    foreach side {0 1} name {late early} {
      set values [lmap bank {u_bank0 u_bank1 u_bank2 u_bank3} {lindex [dict get $edges $bank] $side}]
      set width [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      set verdict ok
      if {$width > $envelope} {
        set verdict "over by [ps [expr {$width - $envelope}]]"
        lappend failures "$mode $corner banks: $name means spread over [ps $width] ps, envelope [ps $envelope] ps"
      }
      lappend lines [format "%-7s %-3s %-20s %-14s %8s %8s %8s %8s %8s %8s  %s" $mode $corner "four banks" \
        "$name spread" [ps [tcl::mathfunc::max {*}$values]] [ps [tcl::mathfunc::min {*}$values]] "" "" \
        [ps $width] [ps $envelope] $verdict]
    }
  }
}

set channel [open $out/uncharged.tsv w]
puts $channel [join [concat [list [join {mode corner instance uncharged flat own} \t]] $spreads] \n]
close $channel
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "clock levels: [llength $failures] failures"
puts [join $lines \n]
set channel [open $out/flat.txt w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $failures] > 0}]
