source [file join [file dirname [info script]] measured.tcl]

read_measured utilization
set block [ord::get_db_block]

# AREAS
# Fill and decap are CORE SPACER in the kit. Taps count as standard cells.
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [expr {[$master isBlock] ? "BLOCK" : [$master getType]}] {
    BLOCK        { set class macros }
    CORE_WELLTAP { set class taps }
    CORE_SPACER  { continue }
    default      { set class cells; incr cells }
  }
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
if {$cells == 0 || $core_area <= 0} {
  puts "FAIL utilization $level: $cells standard cells in a core of $core_area um2"
  exit 1
}
set utilization [expr {100 * [tcl::mathop::+ {*}[dict values $areas]] / $core_area}]

puts [format "core         %.2f x %.2f um, %.0f um2" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] $core_area]
puts [format "cells        %d, %.0f um2" $cells [dict get $areas cells]]
puts [format "taps         %.0f um2" [dict get $areas taps]]
puts [format "macros       %.0f um2" [dict get $areas macros]]

# VERDICT
# The outline is sized to the target, so a figure far on either side of it
# means the outline is wrong.
set targets {tme_bank 56 tme_arbiter 62}
if {![dict exists $targets $level]} {
  puts [format "PASS utilization %s: %.1f %%, no limit at this level" $level $utilization]
  exit 0
}
set target [dict get $targets $level]
set ok [expr {abs($utilization - $target) <= 2.0}]
puts [format "%s utilization %s: %.1f %%, target %d %% within 2 points" \
  [expr {$ok ? "PASS" : "FAIL"}] $level $utilization $target]
exit [expr {!$ok}]
