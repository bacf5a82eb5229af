source [file join [file dirname [info script]] measured.tcl]

set odb [read_measured slvt]

# COUNTS BY THRESHOLD
# Macros, taps, fill and decap are left out. A master outside the three
# libraries stops the count rather than being guessed.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    puts "FAIL slvt $level: cell [$inst getName] of unknown threshold ($name)"
    exit 1
  }
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL slvt $level: no standard cells in $odb"
  exit 1
}

dict for {vt count} $counts {
  puts [format "%-12s %d (%.1f %%)" $vt $count [expr {100.0 * $count / $cells}]]
}

# VERDICT
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set ok [expr {$share <= 35.0}]
puts [format "%s slvt %s: %.1f %% of %d cells, limit 35 %%" [expr {$ok ? "PASS" : "FAIL"}] $level $share $cells]
exit [expr {!$ok}]
