source $::env(TME_ROOT)/flow/common.tcl

# Reads the database under measure, by default the level's final one, after
# the kit's timing views when corners are given.
proc read_measured {check {corners {}}} {
  set odb [expr {[info exists ::env(TME_MEASURED)] ? $::env(TME_MEASURED) : "$::build/6_final.odb"}]
  if {![file exists $odb]} {
    puts "FAIL $check $::level: no database $odb"
    exit 1
  }
  if {$corners ne {}} {
    read_kit $corners
  }
  read_db $odb
  puts "database     $odb"
  return $odb
}
