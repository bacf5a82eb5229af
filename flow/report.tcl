set report $build/$stage.rpt
file delete $report

# CELLS AND AREA
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 buffers 0 slvt 0 lvt 0 rvt 0 taps 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict incr counts [dict get {L lvt R rvt SL slvt} [lindex [split $name _] end]]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set die [$block getDieArea]

set out [open $report w]
puts $out "stage            $stage"
puts $out [format "die              %.2f x %.2f um" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
puts $out [format "core             %.2f x %.2f um" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
puts $out [format "utilization      %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "cell area        %.0f um2 with taps, macros %.0f um2" $cell_area $macro_area]
dict for {key value} $counts {
  puts $out [format "%-16s %d" $key $value]
}
puts $out [format "slvt share       %.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $out [format "setup wns        %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup tns        %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold wns         %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold tns         %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out

# PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
