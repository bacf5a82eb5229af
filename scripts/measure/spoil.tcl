source $::env(TME_ROOT)/flow/common.tcl

read_db $::env(TME_MEASURED)
set block [ord::get_db_block]
set spoil $::env(TME_SPOIL)

# One SRAM is removed, which leaves its area empty.
if {$spoil eq "sram"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      puts "removed [$inst getName]"
      odb::dbInst_destroy $inst
      break
    }
  }
}

# Every LVT and RVT cell takes its SLVT twin, which has the same footprint.
if {$spoil eq "slvt"} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "swapped $swapped cells to SLVT"
}

# The north-west bank moves 6 um north, away from its partner.
if {$spoil eq "channel"} {
  set bank [$block findInst u_bank0]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation $x [expr {$y + 6000}]
  puts "moved u_bank0 to ([expr {$x / 1e3}], [expr {($y + 6000) / 1e3}])"
}

write_db $::env(TME_SPOILED)
