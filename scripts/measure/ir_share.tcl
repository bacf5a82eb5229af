package require json

# REPORTS
# Each level's drop comes from its own sign-off run, item drop/NET of the ir
# check, as a percentage of the supply.
set shares {tme_top 2.0 tme_bank 1.0 tme_arbiter 1.0}
set variables {tme_top TME_IR_TOP tme_bank TME_IR_BANK tme_arbiter TME_IR_ARBITER}
set rails {VDD VSS}
set failures 0
set drops [dict create]

proc fail {message} {
  puts "FAIL ir_share $message"
  incr ::failures
}

foreach level [dict keys $shares] {
  set variable [dict get $variables $level]
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : "build/signoff/$level/report.json"}]
  if {![file exists $file]} {
    fail "$level: no report $file"
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    fail "$level: $file is not JSON"
    continue
  }
  if {![dict exists $report name] || [dict get $report name] ne $level} {
    fail "$level: $file is the report of [expr {[dict exists $report name] ? [dict get $report name] : "no design"}]"
    continue
  }
  if {![dict exists $report checks ir items]} {
    fail "$level: the ir check did not run in $file"
    continue
  }
  set items [dict get $report checks ir items]
  if {[dict get $report checks ir status] eq "error"} {
    foreach item $items {
      if {[dict get $item status] eq "error"} {
        fail "$level: the ir check could not run, [dict get $item name]: [dict get $item text]"
      }
    }
    continue
  }
  foreach rail $rails {
    set item {}
    foreach candidate $items {
      if {[dict get $candidate name] eq "drop/$rail"} {
        set item $candidate
      }
    }
    if {$item eq {}} {
      fail "$level $rail: no item drop/$rail in $file"
      continue
    }
    if {[dict get $item status] ni {pass fail}
        || ![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> drop]
        || ![string is double -strict $drop]} {
      fail "$level $rail: unreadable item \"[dict get $item status]: [dict get $item text]\""
      continue
    }
    dict set drops $level $rail $drop
    puts [format "%-11s %-3s  %6.3f %%, share %.0f %%  (%s)" $level $rail $drop [dict get $shares $level] $file]
  }
}

# SHARES AND STACK
# The partitions' drops add to the top's, so the worst partition is stacked
# under the top on each rail.
dict for {level rail_drops} $drops {
  dict for {rail drop} $rail_drops {
    if {$drop > [dict get $shares $level]} {
      fail [format "%s %s: %.3f %% over its share of %.0f %%" $level $rail $drop [dict get $shares $level]]
    }
  }
}
foreach rail $rails {
  set partition_drops {}
  foreach level {tme_bank tme_arbiter} {
    if {[dict exists $drops $level $rail]} {
      lappend partition_drops [dict get $drops $level $rail]
    }
  }
  if {![dict exists $drops tme_top $rail] || [llength $partition_drops] != 2} {
    fail "$rail: no stacked figure, a level is missing"
    continue
  }
  set stacked [expr {[dict get $drops tme_top $rail] + [tcl::mathfunc::max {*}$partition_drops]}]
  set ok [expr {$stacked <= 3.0}]
  puts [format "%s ir_share %s: top and worst partition %.3f %%, limit 3 %%" [expr {$ok ? "PASS" : "FAIL"}] $rail $stacked]
  incr failures [expr {!$ok}]
}

puts "[expr {$failures ? "FAIL" : "PASS"}] ir_share: $failures failures"
exit [expr {$failures > 0}]
