source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_verilog $build/1_synth.v
link_design tme_top
read_sdc $root/constraints/tme_top/func.sdc
set block [ord::get_db_block]

# DIE SIZE
# The die is the two stacked bank pairs with their channel, stretched to 2:1,
# which leaves the middle column for the arbiter and the top's own logic.
set bank [[ord::get_db] findMaster tme_bank]
set arbiter [[ord::get_db] findMaster tme_arbiter]
set bank_width [expr {[$bank getWidth] / 1e3}]
set bank_height [expr {[$bank getHeight] / 1e3}]
set core_height [expr {0.27 * ceil((2 * $bank_height + $channel) / 0.27)}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {0.054 * round($aspect * $die_height / 0.054)}]
set core_width [expr {$die_width - 2 * $core_margin}]
lassign [measured_area] cell_area
puts [format "floorplan: die %.2f x %.2f um, own cells %.0f um2, middle column %.2f um" \
  $die_width $die_height $cell_area [expr {$core_width - 2 * $bank_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# The west banks are mirrored so that their port edges face east into the
# middle column, and the east banks face west. Each pair stands flush with
# the core edges, the upper bank on the top edge and the lower on the bottom.
# Origins sit on the M4 and M3 track grids so that every partition pin lands
# on a track of the top.
proc snap {value pitch direction} {
  return [expr {$pitch * [tcl::mathfunc::$direction [expr {$value / $pitch}]]}]
}
set core [$block getCoreArea]
set left [snap [expr {[$core xMin] / 1e3}] 0.108 ceil]
set right [snap [expr {[$core xMax] / 1e3 - $bank_width}] 0.108 floor]
set lower [snap [expr {[$core yMin] / 1e3}] 0.048 ceil]
set upper [snap [expr {[$core yMax] / 1e3 - $bank_height}] 0.048 floor]
set placements [list \
  u_bank0 [list $left $upper MY] \
  u_bank1 [list $right $upper R0] \
  u_bank2 [list $left $lower MY] \
  u_bank3 [list $right $lower R0] \
  u_arbiter [list \
    [expr {($die_width - [$arbiter getWidth] / 1e3) / 2}] \
    [expr {($die_height - [$arbiter getHeight] / 1e3) / 2}] R0]]
foreach {name where} $placements {
  lassign $where x y orient
  place_macro -macro_name $name -location [list [snap $x 0.108 round] [snap $y 0.048 round]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# PORTS
# Requests enter on the west edge through the channel between u_bank0 and
# u_bank2. Results leave on the north edge above the result stage. Test,
# scan, clocks and resets are on the south edge under the middle column,
# with each pair's scan ports toward its side and clk in the middle.
set channel_low [expr {$lower + $bank_height}]
set channel_high $upper
place_pin_row [concat [port_names {req_valid req_ready}] [port_names req_data*]] west \
  [expr {$channel_high - 0.3}] [expr {$channel_low + 0.3}] $side_pin_layer

set column_west [expr {$left + $bank_width + 2}]
set column_east [expr {$right - 2}]
set centre [expr {$die_width / 2}]
place_pin_row [concat [port_names res_valid] [port_names res_data*]] north \
  [expr {$centre - 30}] [expr {$centre + 30}] $end_pin_layer

# Each bank owns a block of chains in instance order, then the arbiter and the
# top follow. The block sizes are read from the partitions' scan ports.
proc chain_count {master} {
  return [llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] {scan_in*}]]
}
proc chain_ports {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set bank_chains [chain_count $bank]
set arbiter_first [expr {4 * $bank_chains}]
set chains [llength [get_ports scan_in*]]
set west_scan [concat [chain_ports 0 [expr {$bank_chains - 1}]] \
  [chain_ports [expr {2 * $bank_chains}] [expr {3 * $bank_chains - 1}]]]
set east_scan [concat [chain_ports $bank_chains [expr {2 * $bank_chains - 1}]] \
  [chain_ports [expr {3 * $bank_chains}] [expr {$arbiter_first - 1}]]]
# clk stands at the die's centre line, between the two pairs' clk pins, so
# that the partitions' clock branches from it are of equal length on both
# sides (at 28 um east of it, u_bank0's was 56 um longer than u_bank1's).
set others [concat [chain_ports $arbiter_first [expr {$chains - 1}]] \
  [port_names {scan_en test_mode rst_n}] [port_names {tck trst_n tap_*}]]
set half [expr {[llength $others] / 2}]
set middle [concat [lrange $others 0 [expr {$half - 1}]] clk [lrange $others $half end]]
place_pin_row $west_scan south $column_west [expr {$centre - 40}] $end_pin_layer
place_pin_row $middle south [expr {$centre - 38}] [expr {$centre + 38}] $end_pin_layer
place_pin_row $east_scan south [expr {$centre + 40}] $column_east $end_pin_layer

set placed [llength [lmap bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} continue
  set bterm
}]]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: [expr {[llength [get_ports *]] - $placed}] ports are in no pin group"
}

# REGIONS
# The ingress, the result stage and the core reset stay north of the
# arbiter, next to the broadcast pins and the result ports, since most of
# the reset's loads are there. Memory test and the tck register stay south of
# it, next to the test ports. Both regions span the middle column less a
# strip on each side and along the die edge, for the port buffers and the
# buffers that repair adds outside any region. Regions of the arbiter's width
# sent the broadcast and result wires around each other, up to nine times
# their length after global routing.
set arbiter_box [[$block findInst u_arbiter] getBBox]
set strip [expr {int($region_strip * 1e3)}]
set region_left [expr {int($column_west * 1e3) + $strip}]
set region_right [expr {int($column_east * 1e3) - $strip}]
set regions [list \
  north [list [$arbiter_box yMax] [expr {[$core yMax] - $strip}]] {u_ingress/* u_result/* u_reset/*} \
  south [list [expr {[$core yMin] + $strip}] [$arbiter_box yMin]] {u_mbist/* u_bist_tdr/* u_tck_mux/*}]
foreach {name rows patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $region_left [lindex $rows 0] $region_right [lindex $rows 1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name holds $members cells"
}

# TAPS AND KEEP-OUTS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

write_stage 2_1_floorplan
