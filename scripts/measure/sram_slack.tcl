source [file join [file dirname [info script]] measured.tcl]

# TIMING SETUP
# The SRAM view is typical only, so every figure here is an estimate at SS.
set sdc [expr {[info exists ::env(TME_SDC)] ? $::env(TME_SDC) : "$root/constraints/$level/func.sdc"}]
if {![file exists $sdc]} {
  puts "FAIL sram_slack $level: no constraints $sdc"
  exit 1
}
set odb [read_measured sram_slack slow]
read_sdc $sdc
source $::platform/setRC.tcl
puts "constraints  $sdc"
if {[info exists ::env(TME_SPEF)]} {
  read_spef $::env(TME_SPEF)
  puts "parasitics   $::env(TME_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics   estimated from placement, no SPEF given"
}

# SLACK AT EVERY SRAM PIN
# The slack at a pin is that of the worst path through it, so an input pin
# gives the paths into the SRAM and rd_out the paths out of it. A signal pin
# with no timed path cannot be judged, so it fails the SRAM.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $srams] == 0} {
  puts "FAIL sram_slack $level: no fakeram_256x128 in $odb"
  exit 1
}
set failures 0
set worst_overall {}
foreach sram $srams {
  set name [get_full_name $sram]
  foreach direction {input output} {
    set worst {}
    set timed 0
    set untimed 0
    foreach pin [get_pins -of_objects $sram -filter "direction == $direction"] {
      if {[get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr untimed
        continue
      }
      incr timed
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    }
    if {$worst eq {}} {
      puts "FAIL sram $name $direction: no timed pin ($untimed untimed)"
      incr failures
      continue
    }
    lassign $worst slack pin
    set ok [expr {$slack >= 30.0 && $untimed == 0}]
    puts [format "%s sram %s %-6s worst %7.1f ps at %-12s %d pins timed, %d untimed, limit 30 ps" \
      [expr {$ok ? "PASS" : "FAIL"}] $name $direction $slack [get_property $pin lib_pin_name] $timed $untimed]
    incr failures [expr {!$ok}]
    if {$worst_overall eq {} || $slack < [lindex $worst_overall 0]} {
      set worst_overall $worst
    }
  }
}

# WORST PATH
if {$worst_overall eq {}} {
  puts "FAIL sram_slack $level: no SRAM pin was timed"
  exit 1
}
report_checks -path_delay max -through [lindex $worst_overall 1] -format full_clock_expanded -digits 1

puts "[expr {$failures ? "FAIL" : "PASS"}] sram_slack $level: [llength $srams] SRAMs, worst [format %.1f [lindex $worst_overall 0]] ps, limit 30 ps"
exit [expr {$failures > 0}]
