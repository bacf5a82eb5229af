proc se_ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

# ARRIVALS AT THE SCAN ENABLES
# One path for each endpoint that scan_en reaches, the worst for setup and
# then for hold. The settling time at a pin is its arrival less that of
# scan_en at the port, so the input delay drops out. SE pins are the scan
# flops' and the clock gates' test enables. Other endpoints (SRAM enables,
# scan_out through the chain end gates) count only in the slack.
proc scan_enable_measure {file se_pins} {
  set port [get_ports -quiet scan_en]
  if {![llength $port]} {
    return [list error "no scan_en port"]
  }
  set wanted [dict create]
  foreach pin $se_pins {
    dict set wanted [get_full_name $pin] 1
  }
  if {![dict size $wanted]} {
    return [list error "no SE pins in the design"]
  }
  set figures [dict create se_pins [dict size $wanted]]
  set channel [open $file w]
  puts $channel [join {side pin settling arrival slack} \t]
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached 0
    set worst none
    set latest none
    set earliest none
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
      set points [get_property $path points]
      set end [get_full_name [get_property [lindex $points end] pin]]
      if {![dict exists $wanted $end]} continue
      incr reached
      set arrival [get_property [lindex $points end] arrival]
      set settling [expr {$arrival - [get_property [lindex $points 0] arrival]}]
      puts $channel [join [list $side $end [se_ps $settling] [se_ps $arrival] [se_ps $slack]] \t]
      if {$latest eq "none" || $settling > [lindex $latest 0]} {
        set latest [list $settling $end]
      }
      if {$earliest eq "none" || $settling < [lindex $earliest 0]} {
        set earliest [list $settling $end]
      }
    }
    dict set figures ${side}_paths [llength $paths]
    dict set figures ${side}_reached $reached
    dict set figures ${side}_worst $worst
    dict set figures ${side}_latest $latest
    dict set figures ${side}_earliest $earliest
  }
  close $channel

  set failures {}
  foreach side {setup hold} {
    if {![dict get $figures ${side}_paths]} {
      lappend failures "$side: no timed path from scan_en"
      continue
    }
    set missed [expr {[dict size $wanted] - [dict get $figures ${side}_reached]}]
    if {$missed} {
      lappend failures "$side: $missed of [dict size $wanted] SE pins have no timed path from scan_en"
    }
    lassign [dict get $figures ${side}_worst] slack end
    if {$slack < 0} {
      lappend failures "$side: slack [se_ps $slack] ps at $end"
    }
  }
  dict set figures failures $failures
  return [list ok $figures]
}

# The SE pins of a layout, partitions' scan_en pins included where a
# partition is a timing view.
proc scan_enable_pins {} {
  set pins [get_pins -quiet -hierarchical */SE]
  foreach pin [get_pins -quiet */scan_en] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

if {![info exists ::env(TME_SE_STEP)]} return

set out $::env(TME_SE_OUT)
file mkdir $out

# SUMMARY
# One line for each level and corner from the sessions' results, and a
# failure for every session that is missing, stopped or found a miss.
if {$::env(TME_SE_STEP) eq "summary"} {
  set failures {}
  set lines {}
  lappend lines "Settling of scan_en in shift, in ps from the scan_en port to the SE pins of scan flops and clock" \
    "gates (a partition's scan_en pin where the level holds its view), with the worst slack of any path from scan_en." ""
  set format "%-12s %-3s %8s %9s %-40s %9s %-40s %9s %9s"
  lappend lines [format $format level cnr "SE pins" latest "at pin" earliest "at pin" setup hold]
  foreach entry $::env(TME_SE_RESULTS) {
    lassign [split $entry =] name folder
    foreach corner {SS FF} {
      set file $folder/${corner}_result.tcl
      if {![file readable $file]} {
        lappend failures "$name $corner: no result ($file)"
        lappend lines [format "%-12s %-3s %s" $name $corner "no result"]
        continue
      }
      set channel [open $file]
      set result [read $channel]
      close $channel
      lassign $result status figures
      if {$status ne "ok"} {
        lappend failures "$name $corner: $figures"
        lappend lines [format "%-12s %-3s %s" $name $corner "session failed: $figures"]
        continue
      }
      foreach failure [dict get $figures failures] {
        lappend failures "$name $corner $failure"
      }
      lassign [dict get $figures setup_latest] latest latest_pin
      lassign [dict get $figures hold_earliest] earliest earliest_pin
      lappend lines [format $format $name $corner [dict get $figures se_pins] [se_ps $latest] $latest_pin \
        [se_ps $earliest] $earliest_pin [se_ps [lindex [dict get $figures setup_worst] 0]] \
        [se_ps [lindex [dict get $figures hold_worst] 0]]]
    }
  }
  lappend lines ""
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines [expr {[llength $failures] ? "FAIL scan enable: [llength $failures] failures" : "PASS scan enable"}]
  set channel [open $out/summary.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# LEVEL SESSION
# One level's routed layout and extraction from its sign-off run, in shift at
# one corner. The top reads its partitions' timing views, so its figures end
# at the partitions' scan_en pins.
source $::env(TME_ROOT)/flow/common.tcl
source $::env(TME_ROOT)/scripts/timing_libs.tcl

set corner $::env(TME_SE_CORNER)
set layout $::env(TME_SE_LAYOUT)
set sdc [expr {[info exists ::env(TME_SE_SDC)] ? $::env(TME_SE_SDC) : "$root/constraints/$level/shift.sdc"}]
set result_file $out/${corner}_result.tcl
proc save {status figures} {
  set channel [open $::result_file w]
  puts $channel [list $status $figures]
  close $channel
}
proc finish {status figures} {
  save $status $figures
  if {$status ne "ok"} {
    puts "FAIL $figures"
    exit 1
  }
  foreach failure [dict get $figures failures] {
    puts "FAIL $failure"
  }
  exit [expr {[llength [dict get $figures failures]] ? 1 : 0}]
}
save error "the session stopped early, see its log"

set libraries [timing_liberty_files $corner $out/liberty_$corner]
if {$level eq "tme_top"} {
  set role [dict get {SS slow FF fast} $corner]
  foreach partition {tme_bank tme_arbiter} {
    lappend libraries $::env(TME_SE_VIEWS)/$partition/views/${partition}_$role.lib
  }
} else {
  lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
}
foreach file [concat $libraries [list $sdc $layout/layout/final.odb $layout/parasitics/$corner.spef]] {
  if {![file readable $file]} {
    finish error "missing input $file"
  }
}
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
read_db $layout/layout/final.odb
read_spef $layout/parasitics/$corner.spef
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  finish error "read_sdc: $message"
}
set_propagated_clock [all_clocks]
lassign [scan_enable_measure $out/${corner}_pins.tsv [scan_enable_pins]] status figures
finish $status $figures
