source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $build/2_1_floorplan.odb

# FLOP SWAP
# scan_replace fails on this kit, so every DFFHQN is replaced here by the SDFH
# of the same drive and threshold. D, CLK and QN keep their nets. SE joins
# scan_en, which the clock gates' test enables already use, and SI is tied to
# the flop's own QN until the chains are stitched after placement. The new
# flop keeps the old one's placement region.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan: scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFHQN}]]
puts "scan: $swapped flops swapped to SDFH, $left DFFHQN left"
if {$swapped == 0 || $left > 0} {
  error "scan: swap incomplete"
}

write_stage 2_2_scan
