source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $::env(TME_CHECKED)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# CONSTRAINTS
# A warning while the mode's SDC is read means that a name matched nothing or
# a command was refused. Each mode is read in a session of its own.
set mode $::env(TME_MODE)
sta::redirect_string_begin
set status [catch {read_sdc $root/constraints/$level/$mode.sdc} message]
set text [sta::redirect_string_end]
if {$status} {
  fail "sdc $mode: $message"
}
foreach line [split $text \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "sdc $mode: $line"
  }
}
if {$mode ne "func"} {
  puts "ci checks $mode: $failures failures"
  exit [expr {$failures > 0}]
}

source $platform/setRC.tcl
estimate_parasitics -placement

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  fail "check_setup:\n$text"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
    }
  }
}
# The global placement is legalized in memory only, so that every cell sits
# on a row and its rails can be traced to the grid.
if {[catch {detailed_placement} message]} {
  fail "legalization: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

puts "ci checks $mode: [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
