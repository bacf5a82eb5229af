source $::env(TME_ROOT)/flow/common.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# INPUTS
set script [file normalize [info script]]
set stage_db [setting TME_STAGE_DB ""]
set stage [file rootname [file tail $stage_db]]
set outputs [file dirname [file dirname $build]]
set signoff_dir [setting TME_SIGNOFF $outputs/signoff/$level]
set final_db [setting TME_FINAL_DB $build/6_final.odb]
set stage_spef [setting TME_STAGE_SPEF [file rootname $stage_db].spef]
set work [setting TME_HOLD_GAP_DIR $outputs/measure/hold_gap/${level}_$stage]
set internal_margin [setting TME_HOLD_MARGIN $hold_margin]
set crossing_margin [setting TME_PORT_HOLD_MARGIN [expr {[info exists port_hold_margin] ? $port_hold_margin : $hold_margin}]]
set modes {func shift}
set signoff_corners {FF fast SS slow}
set near 10.0                   ;# ps either side of the margin

proc fail {message} {
  puts "FAIL hold_gap $::level $::stage: $message"
  exit 1
}

# SESSIONS
# Each session writes the hold slack of every endpoint at one view, one line
# an endpoint and class: "end corner class slack_ps pin", then "count n".
# A register or SRAM pin takes its internal slack from the paths that start
# at the level's own cells and its crossing slack from those that start at a
# port or a partition. A port or partition pin is a crossing endpoint.
proc own_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  return [expr {[$master isSequential] || [string match fakeram* [$master getName]]}]
}

proc outside_starts {} {
  set partitions [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    expr {[$master isBlock] && ![string match fakeram* [$master getName]] ? [string map {\\ {}} [$inst getName]] : [continue]}
  }]
  return [concat [all_inputs] [expr {[llength $partitions] ? [get_cells $partitions] : {}}]]
}

proc write_ends {out corner class args} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 {*}$args] {
    set pin [$end pin]
    set kind [expr {$class ne "" ? $class : [own_pin $pin] ? "internal" : "crossing"}]
    puts $out [format "end\t%s\t%s\t%.4f\t%s" $corner $kind [expr {[$end slack] * 1e12}] \
      [string map {\\ {}} [sta::get_full_name $pin]]]
    incr count
  }
  return $count
}

proc write_session {file corners} {
  set out [open $file w]
  set starts [outside_starts]
  set count 0
  foreach {corner option} $corners {
    incr count [write_ends $out $corner crossing {*}$option -from $starts]
  }
  set_false_path -hold -from $starts
  foreach {corner option} $corners {
    incr count [write_ends $out $corner "" {*}$option]
  }
  puts $out "count\t$count"
  close $out
}

# A driver without parasitics is allowed only on a net without loads (the
# tree's dummy loads and unused outputs).
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  if {$partial > 0} {
    error "$partial drivers partly without parasitics"
  }
  set loaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "report_parasitic_annotation names $name, which is no pin"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
      incr loaded
    }
  }
  if {$loaded} {
    error "$loaded loaded nets without parasitics"
  }
}

proc check_block {db} {
  set name [[ord::get_db_block] getName]
  if {$name ne $::level} {
    error "$db holds $name, not $::level"
  }
}

# The tree stage and global route read the SDC as read_stage does, and the
# shift figures take the same steps with shift.sdc in place of func.sdc.
# The change stage reads its extraction and then the SDC, at three corners,
# because the register that the budgets count from is picked at all three.
# The database's level is checked before any SDC is read, whose errors on
# another level's ports would hide the cause.
proc read_stage_view {mode file} {
  rename ::read_sdc ::read_flow_sdc
  proc ::read_sdc {file} {
    check_block $::stage_db
    read_flow_sdc [file join [file dirname $file] $::mode.sdc]
  }
  switch $::stage {
    4_1_cts {
      read_stage $::stage_db {slow fast} 1
      estimate_parasitics -placement
    }
    5_1_grt {
      read_stage $::stage_db {slow fast} 1
      estimate_parasitics -global_routing
    }
    5_3_eco {
      read_kit {slow typical fast}
      read_db $::stage_db
      check_block $::stage_db
      source $::platform/setRC.tcl
      set ::clock_tree_built 1
      foreach corner {slow typical fast} {
        read_spef -corner $corner $::stage_spef
      }
      check_annotation
      flow_margins
      read_sdc $::root/constraints/$::level/$mode.sdc
      set_propagated_clock [all_clocks]
    }
  }

  # The stage's own report gives the worst hold with scan enable free, as
  # the repair left it.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
    set_case_analysis 0 [get_ports scan_en]
  }
  write_session $file {slow {-corner slow} fast {-corner fast}}
  if {$mode eq "func"} {
    set out [open $file a]
    puts $out [format "worst\t%.4f" $worst]
    close $out
  }
}

# Sign-off times one corner a session on the final database, its own
# extraction and the SDC that it wrote back, whose times are in ns.
proc read_signoff_view {mode corner file} {
  read_kit [dict get $::signoff_corners $corner]
  read_db $::final_db
  check_block $::final_db
  set_cmd_units -time ns -capacitance fF
  read_sdc $::signoff_dir/timing/$mode/$corner/effective.sdc
  set_cmd_units -time ps -capacitance fF
  set spef $::signoff_dir/parasitics/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  check_annotation

  # set_false_path reads the command lines of its callers as lists, and
  # stops on a line with "{}]" in it.
  set corners [list $corner ""]
  write_session $file $corners
}

# Both sides time with the sign-off's copies of the cell libraries where it
# keeps one. Its copies drop the enable condition from the clock gate's clock
# arc. With the kit's own view and scan enable held high, OpenSTA lost the
# clock behind every gate, 3,390 of the arbiter's 5,495 endpoints in shift
# mode on release-1.1b. The func figures are the same with either.
rename liberty_files kit_liberty_files
proc liberty_files {corner} {
  return [lmap file [kit_liberty_files $corner] {
    expr {[file readable $::signoff_dir/liberty$file] ? "$::signoff_dir/liberty$file" : $file}
  }]
}

if {[info exists ::env(TME_HOLD_GAP_SESSION)]} {
  lassign $::env(TME_HOLD_GAP_SESSION) side mode corner file
  if {[catch {
    if {$side eq "stage"} {
      read_stage_view $mode $file
    } else {
      read_signoff_view $mode $corner $file
    }
  } message]} {
    puts $::errorInfo
    puts "Error: $message"
    exit 1
  }
  exit 0
}

# FILES
if {$stage ni {4_1_cts 5_1_grt 5_3_eco}} {
  fail "TME_STAGE_DB must name a 4_1_cts, 5_1_grt or 5_3_eco database, not '$stage_db'"
}
set needed [list $stage_db [file rootname $stage_db].rpt $final_db $signoff_dir/liberty]
if {$stage eq "5_3_eco"} {
  lappend needed $stage_spef
}
foreach mode $modes {
  lappend needed $root/constraints/$level/$mode.sdc
  foreach corner [dict keys $signoff_corners] {
    lappend needed $signoff_dir/timing/$mode/$corner/effective.sdc $signoff_dir/parasitics/$corner.spef
  }
}
set missing [lmap file [lsort -unique $needed] {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}
file mkdir $work

# RUNS
set sessions {}
foreach mode $modes {
  lappend sessions [list stage $mode "" $work/stage_$mode.tsv]
  foreach corner [dict keys $signoff_corners] {
    lappend sessions [list signoff $mode $corner $work/signoff_${mode}_$corner.tsv]
  }
}
foreach session $sessions {
  lassign $session side mode corner file
  set log [file rootname $file].log
  file delete $file
  set ::env(TME_HOLD_GAP_SESSION) $session
  if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -no_init -no_splash -exit $script >& $log}]} {
    set reason [lsearch -inline -regexp [split [read [set channel [open $log]]] \n] {^(Error|\[ERROR)}]
    close $channel
    fail "the [string trim "$side $mode $corner"] session stopped ($reason), see $log"
  }
}
unset ::env(TME_HOLD_GAP_SESSION)

set copies [llength [lmap file [liberty_files FF] {expr {[string match $signoff_dir/* $file] ? 1 : [continue]}}]]
set kit [llength [kit_liberty_files FF]]

# SLACKS
# The worst slack in ps by side, mode, corner, class and pin.
set slacks [dict create]
set worst_stage ""
foreach session $sessions {
  lassign $session side mode corner file
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set count ""
  set read 0
  foreach line $lines {
    switch -regexp -matchvar match -- $line {
      {^end\t(slow|fast|FF|SS)\t(internal|crossing)\t(-?[0-9.]+)\t(\S+)$} {
        lassign $match all end_corner class slack pin
        set end_corner [dict get {slow SS fast FF FF FF SS SS} $end_corner]
        set key [list $side $mode $end_corner $class $pin]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
        incr read
      }
      {^worst\t(-?[0-9.]+)$} {
        set worst_stage [lindex $match 1]
      }
      {^count\t([0-9]+)$} {
        set count [lindex $match 1]
      }
      default {
        fail "cannot parse '$line' in $file"
      }
    }
  }
  if {$count eq "" || $count != $read} {
    fail "$file ends early ($read endpoint lines, count '$count')"
  }
}

# The stage's figures must be the stage's own.
set channel [open [file rootname $stage_db].rpt]
set report [read $channel]
close $channel
if {![regexp {hold wns\s+(-?[0-9.]+) ps} $report -> reported] || $worst_stage eq ""} {
  fail "no hold wns in [file rootname $stage_db].rpt or in the stage's session"
}
if {abs($worst_stage - $reported) > 0.0501} {
  fail [format "the stage's worst hold reads %.2f ps here and %.1f ps in its report" $worst_stage $reported]
}

# GAPS
proc percentile {sorted share} {
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}

proc figures {values} {
  if {![llength $values]} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [format %.1f $mean] [format %.1f [percentile $sorted 0.99]] \
    [format %.1f [percentile $sorted 0.999]] [format %.1f [lindex $sorted end]]]
}

set table [open $work/gaps.tsv w]
puts $table "mode\tcorner\tclass\tendpoint\tstage_ps\tsignoff_ps\tgap_ps"
puts "hold_gap $level $stage: stage less sign-off hold slack per endpoint, ps"
puts "margins $internal_margin ps internal, $crossing_margin ps crossing; near: stage slack within $near ps of the margin"
puts "cell libraries: $copies of $kit from the sign-off's copies in $signoff_dir/liberty"
puts [format "%-5s %-6s %-8s %6s %6s %6s %6s %6s %6s | %5s %6s %6s %6s %6s | %9s %11s" \
  mode corner class ends found mean p99 p99.9 max near mean p99 p99.9 max stage_min signoff_min]
set near_internal {}
set misses [dict create]
foreach mode $modes {
  foreach corner [dict keys $signoff_corners] {
    set pins [lsort -unique [lmap key [dict keys $slacks "stage $mode $corner *"] {lindex $key 4}]]
    set signoff_pins [dict create]
    foreach key [dict keys $slacks "signoff $mode $corner *"] {
      dict set signoff_pins [lindex $key 4] 1
    }
    set found [llength [lmap pin $pins {expr {[dict exists $signoff_pins $pin] ? 1 : [continue]}}]]
    if {![llength $pins] || $found < 0.9 * [llength $pins]} {
      fail "$mode $corner: $found of [llength $pins] stage endpoints found at sign-off"
    }
    foreach class {internal crossing} {
      set margin [expr {$class eq "internal" ? $internal_margin : $crossing_margin}]
      set gaps {}
      set near_gaps {}
      set stage_worst {}
      set signoff_worst {}
      set total 0
      foreach key [dict keys $slacks "stage $mode $corner $class *"] {
        incr total
        set pin [lindex $key 4]
        set other [list signoff $mode $corner $class $pin]
        if {![dict exists $slacks $other]} continue
        set at_stage [dict get $slacks $key]
        set at_signoff [dict get $slacks $other]
        set gap [expr {$at_stage - $at_signoff}]
        lappend gaps $gap
        lappend stage_worst $at_stage
        lappend signoff_worst $at_signoff
        if {abs($at_stage - $margin) <= $near} {
          lappend near_gaps $gap
        }
        if {$class eq "internal" && $at_signoff < 0} {
          dict set misses $pin [expr {[dict exists $misses $pin] ? max($gap, [dict get $misses $pin]) : $gap}]
        }
        puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $mode $corner $class $pin $at_stage $at_signoff $gap]
      }
      lassign [figures $gaps] count mean p99 p999 largest
      lassign [figures $near_gaps] near_count near_mean near_p99 near_p999 near_largest
      puts [format "%-5s %-6s %-8s %6d %6d %6s %6s %6s %6s | %5d %6s %6s %6s %6s | %9s %11s" \
        $mode $corner $class $total $count $mean $p99 $p999 $largest \
        $near_count $near_mean $near_p99 $near_p999 $near_largest \
        [expr {[llength $stage_worst] ? [format %.1f [tcl::mathfunc::min {*}$stage_worst]] : "-"}] \
        [expr {[llength $signoff_worst] ? [format %.1f [tcl::mathfunc::min {*}$signoff_worst]] : "-"}]]
      if {$class eq "internal"} {
        lappend near_internal {*}$near_gaps
      }
    }
  }
}
close $table

# An internal endpoint that the repair leaves at the margin ends at sign-off
# at the margin less its gap, so the margin must cover the largest gap near
# it. An endpoint that misses at sign-off needed its own gap as margin,
# whatever its slack at the stage.
puts [format "stage worst hold %.2f ps (func, scan enable free), stage report %.1f ps" $worst_stage $reported]
set largest_near [expr {[llength $near_internal] ? [format %.1f [tcl::mathfunc::max {*}$near_internal]] : "-"}]
set largest_miss [expr {[dict size $misses] ? [format %.1f [tcl::mathfunc::max {*}[dict values $misses]]] : "-"}]
set needed [concat $near_internal [dict values $misses]]
puts "largest internal gap within $near ps of the $internal_margin ps margin: $largest_near ps"
puts "internal endpoints under 0 at sign-off: [dict size $misses], largest gap $largest_miss ps"
puts [format "hold_gap %s %s: internal margin needed %s ps, per endpoint in %s" $level $stage \
  [expr {[llength $needed] ? [format %.1f [tcl::mathfunc::max {*}$needed]] : "-"}] $work/gaps.tsv]
