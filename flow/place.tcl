source $::env(TME_ROOT)/flow/common.tcl

read_stage $build/3_1_global.odb
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer

# OUTPUT REGISTERS
# An output budget leaves 140 ps from the clock to the pin, and the placer
# puts some output registers beside their fan-in, far from the pin (in the
# closing run the arbiter's res_handle[6] register stood 60 um from its
# port and missed by 0.4 ps through two repair buffers). Where a level asks
# for it, each register that drives an output port through nothing but
# single-input cells with one load each moves, with those cells, part of
# the way to the port's buffer, so that its input paths, which had about
# 40 ps of slack, share the wire. Moved the whole way, the arbiter's missed
# by 4.9 ps at global route, where the outputs gained 20 ps. The scan
# inputs do not count as loads, since the chains are stitched by location
# later.
if {[info exists pull_output_registers] && $pull_output_registers} {
  set pulled 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set chain {}
    set register ""
    while {[llength $chain] < 6} {
      set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[llength $drivers] != 1} break
      set inst [[lindex $drivers 0] getInst]
      set loads [lmap term [$net getITerms] {
        expr {[$term isInputSignal] && [[$term getMTerm] getName] ni {SI SE} ? $term : [continue]}
      }]
      if {[llength $chain] && [llength $loads] != 1} break
      if {[[$inst getMaster] isSequential]} {
        set register $inst
        break
      }
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $inputs] != 1} break
      lappend chain $inst
      set net [[lindex $inputs 0] getNet]
      if {$net eq "NULL"} break
    }
    if {$register eq "" || ![llength $chain]} continue
    lassign [[lindex $chain 0] getLocation] port_x port_y
    lassign [$register getLocation] x y
    set x [expr {int($x + $pull_share * ($port_x - $x))}]
    set y [expr {int($y + $pull_share * ($port_y - $y))}]
    foreach inst [concat [lrange $chain 1 end] $register] {
      $inst setLocation $x $y
    }
    incr pulled
  }
  puts "place: $pulled output registers moved toward their port buffers"
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
# repair_design leaves nets under case analysis alone, so scan_en is released
# while it runs and its tree is buffered for slew and fanout. The tree's
# timing is repaired for hold from the tree stage on and timed in shift.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Held to the placement density, so that repair does not crowd the channels.
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {100 * $place_density + 10}]

# LEGALIZATION
# Legalizing can stretch the scan_en tree past its slew limit, so the
# electrical repair runs once more on the legal placement.
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 3_2_place
set stage 3_2_place
source $root/flow/report.tcl
