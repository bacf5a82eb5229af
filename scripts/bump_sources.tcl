source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $::env(TME_CHECKED)
set out_file $::env(TME_SOURCES)

# BUMP SITES
# Each rail's bumps stand on a 50 um grid, and the two rails are 25 um apart
# in both directions. A bump feeds the M9 strap of its rail that runs under
# its 16 um pad, at four points spread over the pad.
set bump_pitch 50.0
set pad_size 16.0
set first_row [dict create VDD 25.0 VSS 50.0]
set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / 1e3}]

set lines [list \
  "# Written by scripts/bump_sources.tcl from the top's M9 straps. Do not edit." \
  "" \
  "\[power\]"]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bump_sources: no net $net_name"
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2e3}] \
        [expr {[$box yMin] / 1e3}] [expr {[$box yMax] / 1e3}]]
    }
  }
  if {![llength $straps]} {
    error "bump_sources: $net_name has no M9 strap"
  }
  set points {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x low high
    for {set y [dict get $first_row $net_name]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach offset {-6 -2 2 6} {
        set point_y [expr {$y + $offset * $pad_size / 16.0}]
        if {$point_y <= $low || $point_y >= $high} continue
        lappend points [format {  ["M9", %.3f, %.3f],} $x $point_y]
      }
    }
  }
  puts "bump_sources: $net_name [llength $straps] straps, [llength $points] feed points"
  lappend lines "sources.$net_name = \[" {*}$points "\]"
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
