# ALLOWANCES
# Skew between levels that the port budgets leave, in ps, by sender and
# receiver. The candidates are the one transfer between levels that is
# short of time, so they keep 40 ps. The others take a larger figure out of
# the top's share of their budgets.
set allowances {
  bank_arbiter      40.0
  arbiter_bank      60.0
  top_partition     60.0
  partition_top     40.0
}
set envelope 20.0               ;# ps, spread of the four bank placements
set output_margin 10.0          ;# ps that every output share keeps in flat timing
set partitions {u_bank0 tme_bank u_bank1 tme_bank u_bank2 tme_bank u_bank3 tme_bank u_arbiter tme_arbiter}

proc pair_class {sender receiver} {
  if {$sender eq "top"} {
    return top_partition
  }
  if {$receiver eq "top"} {
    return partition_top
  }
  return [expr {$sender eq "u_arbiter" ? "arbiter_bank" : "bank_arbiter"}]
}

# LATE AND EARLY ARRIVAL
# Of clk at a pin in ps, on the register's active edge unless one is named.
# The reference register of a port delay is taken at its late arrival on
# max paths and at its early arrival on min paths.
proc clk_edges {pin {edge ""}} {
  set vertex [lindex [$pin vertices] 0]
  if {$edge eq ""} {
    set edge [::clock_arrival::active_edge $vertex]
  }
  if {$edge eq ""} {
    return {}
  }
  set times {}
  foreach side {max min} {
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      if {[lindex $key 0] ne "clk"} continue
      set time [sta::time_sta_ui $time]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    if {$found eq ""} {
      return {}
    }
    lappend times $found
  }
  return $times
}
