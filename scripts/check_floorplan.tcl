source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $::env(TME_CHECKED)
set block [ord::get_db_block]
set failures 0
proc check {ok item message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $message"
  if {!$ok} {
    incr ::failures
  }
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# TARGETS
# Utilization in percent at the final routed stage, the edge of each port
# group, and the layers. The placed figure may sit below the target by the
# buffers still to come, and at most one point above it.
set targets {
  tme_bank {
    utilization 56 aspect 1.2 max_layer M6 supply_pin_layer M6 sram_channel 12.0 sram_halo 1.0
    edges {west {*}}
  }
  tme_arbiter {
    utilization 62 aspect 1.0 max_layer M6 supply_pin_layer M6
    edges {west {cand0_* dec0_* cand2_* dec2_*} east {cand1_* dec1_* cand3_* dec3_*}
           north {bc_* res_* clk rst_n} south {scan_*}}
  }
  tme_top {
    aspect 2.0 aspect_of die max_layer M7 supply_pin_layer M9 channel 10.0
    edges {west {req_*} north {res_*}
           south {tap_* scan_* clk rst_n tck trst_n test_mode}}
  }
}
set target [dict get $targets $level]

# FLOW SETTINGS
foreach key {utilization max_layer supply_pin_layer sram_channel sram_halo} {
  if {![dict exists $target $key]} continue
  set setting [set $key]
  if {$key eq "utilization"} {
    set setting [expr {round(100 * $setting)}]
  }
  check [expr {$setting eq [dict get $target $key]}] "setting $key" "flow $setting, target [dict get $target $key]"
}

# UTILIZATION AND SHAPE
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $used / $core_area}]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  check [expr {$utilization >= $goal - 8 && $utilization <= $goal + 1}] utilization \
    [format "%.1f %% placed, target %d %%" $utilization $goal]
}
set outline [expr {[dict exists $target aspect_of] ? [$block getDieArea] : $core}]
set aspect [expr {double([$outline dx]) / [$outline dy]}]
check [expr {abs($aspect / [dict get $target aspect] - 1) < 0.02}] aspect \
  [format "%.2f x %.2f um, %.2f, target %.2f" [um [$outline dx]] [um [$outline dy]] $aspect [dict get $target aspect]]

# PIN SIDES AND LAYERS
set die [$block getDieArea]
set max_level [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
set misplaced {}
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set distance [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne [dict get $target supply_pin_layer]} {
          lappend too_high "$name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $max_level} {
        lappend too_high "$name on [$layer getName]"
      }
      set expected ""
      dict for {edge patterns} [dict get $target edges] {
        foreach pattern $patterns {
          if {$expected eq "" && [string match $pattern $name]} {
            set expected $edge
          }
        }
      }
      if {$side ne $expected} {
        lappend misplaced "$name on $side, not $expected"
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pin side" \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
check [expr {[llength $too_high] == 0}] "pin layer" \
  "[llength $too_high] on a wrong layer [lrange $too_high 0 4]"

# MACROS
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set macros [lmap name $macros {$block findInst $name}]

if {$level eq "tme_bank"} {
  # The SRAM pins are on the west edge of the master, so a pair faces inward
  # when its west SRAM is mirrored and its east one is not.
  set by_x [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]]
  set orients [lmap entry $by_x {[lindex $entry 0] getOrient}]
  check [expr {$orients eq {MY R0 MY R0}}] "macro orientation" "west to east $orients, target MY R0 MY R0"
  foreach {west east} [lmap entry $by_x {lindex $entry 0}] {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check [expr {abs($channel - [dict get $target sram_channel]) < 0.1}] "sram channel" \
      "[$west getName] to [$east getName] $channel um"
  }
  set gaps [lmap inst $macros {um [expr {[$core yMax] - [[$inst getBBox] yMax]}]}]
  check [expr {[tcl::mathfunc::max {*}$gaps] < 0.05}] "macro north edge" "gaps to the core edge $gaps um"
  set east [um [expr {[$core xMax] - [[[lindex $by_x end 0] getBBox] xMax]}]]
  check [expr {abs($east) < 0.05}] "macro east edge" "gap to the core edge $east um"

  # KEEP-OUTS
  set halo [expr {round(1000 * [dict get $target sram_halo])}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set zone [$macro getBBox]
      if {[$box xMax] > [$zone xMin] - $halo && [$box xMin] < [$zone xMax] + $halo
          && [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo} {
        incr intruders
      }
    }
  }
  check [expr {$intruders == 0}] "sram keep-out" "$intruders cells within [dict get $target sram_halo] um of an SRAM"
}

if {$level eq "tme_top"} {
  set expected {u_bank0 MY u_bank1 R0 u_bank2 MY u_bank3 R0 u_arbiter R0}
  dict for {name orient} $expected {
    set inst [$block findInst $name]
    check [expr {$inst ne "NULL" && [$inst getOrient] eq $orient}] "macro orientation" "$name [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}], target $orient"
  }
  foreach {upper lower} {u_bank0 u_bank2 u_bank1 u_bank3} {
    set gap [um [expr {[[[$block findInst $upper] getBBox] yMin] - [[[$block findInst $lower] getBBox] yMax]}]]
    check [expr {$gap >= 0 && $gap <= [dict get $target channel]}] channel "$lower to $upper $gap um"
  }
  set arbiter [[$block findInst u_arbiter] getBBox]
  set offset [um [expr {max(abs(([$arbiter xMin] + [$arbiter xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2),
                            abs(([$arbiter yMin] + [$arbiter yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2))}]]
  check [expr {$offset < 5}] "arbiter centre" "$offset um from the die centre"
}

puts "check_floorplan $level: $failures failures"
if {$failures} {
  exit 1
}
