source $::env(TME_ROOT)/flow/common.tcl

set checked $::env(TME_CHECKED)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  puts "buffer_origins $::level: $::failures failures"
  puts [expr {$::failures ? "FAIL" : "PASS"}]
  exit [expr {$::failures ? 1 : 0}]
}

# STAGES
# A cell's origin is the first stage database that holds its name. Every
# stage before the checked one must be read, or the count is not made.
set stages {2_1_floorplan 2_2_scan 2_3_pdn 3_1_global 3_2_place 3_3_stitch 4_1_cts
  5_1_grt 5_2_route 5_3_eco 5_4_leakage 5_5_fill 6_final}
set stage [file rootname [file tail $checked]]
set position [lsearch -exact $stages $stage]
if {$position < 0} {
  fail "$checked is not named after a stage"
  finish
}

proc buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc inverter {master} {
  return [string match INV* [$master getName]]
}

proc stage_names {path} {
  set names [dict create]
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
    return $names
  }
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[buffer $master] || [inverter $master]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

set earlier {}
foreach name [lrange $stages 0 [expr {$position - 1}]] {
  set path [file join [file dirname $checked] $name.odb]
  if {![file exists $path]} {
    fail "no database $path"
    continue
  }
  lappend earlier $name [stage_names $path]
}
if {$failures} {
  finish
}
if {[catch {read_db $checked} message]} {
  fail "cannot read $checked: $message"
  finish
}
set block [ord::get_db_block]

# ORIGINS
# The prefixes that each stage gives its new cells. A name that first
# appears in a stage with no matching prefix stops the count.
set rules {
  2_1_floorplan {^_\d+_$}                                               synthesis
  3_1_global    {^(input|output)\d+$|^scan_en_port\d*$}                   ports
  3_3_stitch    {^scan_(in|out)_buffer_\d+$}                              ports
  3_1_global    {^(place|wire|max_length|fanout|load_slew)\d+$}          placement
  3_2_place     {^(wire|max_length|fanout|load_slew)\d+$}                placement
  3_2_place     {^(rebuffer|split|clone)\d+$}                            setup
  4_1_cts       {^(clkbuf_|clkload\d|delaybuf_|gate_buffer_\d|balance_\d|partition_clk_|partition_delay_\d|register_delay_\d|test_clk_feed_root$|test_clk_delay_\d|test_clk_trim_\d)} clock
  4_1_cts       {^(wire|max_length)\d+$}                                 clock
  4_1_cts       {^(rebuffer|split|clone)\d+$}                            setup
  4_1_cts       {^hold\d+$|^scan_delay_\d+$}                              hold
  5_1_grt       {^(wire|max_length|fanout|load_slew|rebuffer|split|clone|hold)\d+$} route
  5_3_eco       {^hold_mend\d+$}                                      hold
  5_3_eco       {^eco_slew\d+$|_eco\d+$|^(wire|max_length|fanout|load_slew|rebuffer|split|clone|hold)\d+$} eco
  5_3_eco       {^test_clk_(delay|trim)_\d}                             clock
}
set origin_names {
  synthesis {synthesis}
  ports     {port buffers}
  placement {repair before routing}
  clock     {clock tree}
  setup     {setup repair}
  hold      {hold repair}
  route     {global-route repair}
  eco       {change stage}
}

proc first_stage {name} {
  foreach {stage names} $::earlier {
    if {[dict exists $names $name]} {
      return $stage
    }
  }
  return $::stage
}

proc origin {name first} {
  set base [lindex [split $name /] end]
  foreach {stage pattern origin} $::rules {
    if {$stage eq $first && [regexp $pattern $base]} {
      return $origin
    }
  }
  return ""
}

# HOLD BUFFER ENDS
# The pins that a hold buffer's chain of buffers finally drives, and the
# kind of driver at its start.
proc pin_net {inst direction} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq $direction} {
      return [$term getNet]
    }
  }
  return NULL
}

proc ends {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[buffer $master]} {
      lappend found {*}[ends [pin_net $inst OUTPUT]]
    } elseif {[$master isBlock]} {
      lappend found macro
    } else {
      set pin [[$term getMTerm] getName]
      lappend found [expr {$pin in {SI D SE} ? $pin : ($pin eq "ENA" ? "enable" : "other")}]
    }
  }
  return [lsort -unique $found]
}

proc start {inst} {
  set net [pin_net $inst INPUT]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "input port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![buffer [$driver getMaster]]} {
      return cell
    }
    set net [pin_net $driver INPUT]
  }
  return none
}

# COUNT
set counts [dict create]
set prefixes [dict create]
set masters [dict create]
set hold_ends [dict create]
set hold_starts [dict create]
set cells 0
set buffers 0
set inverters 0
set pairs 0
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} $master_name]} continue
  incr cells
  if {[inverter $master]} {
    incr inverters
    set net [pin_net $inst OUTPUT]
    set loads [expr {$net eq "NULL" ? {} : [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]}]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [inverter [[[lindex $loads 0] getInst] getMaster]]} {
      incr pairs
    }
  }
  if {![buffer $master]} continue
  incr buffers
  set name [$inst getName]
  set first [first_stage $name]
  set origin [origin $name $first]
  if {$origin eq ""} {
    fail "$name ($master_name) first appears in $first with no known prefix"
    incr unknown
    continue
  }
  set prefix [regsub -all {\d+} [lindex [split $name /] end] #]
  dict incr counts $origin
  dict incr prefixes "$origin $first $prefix"
  dict incr masters "$origin $master_name"
  if {[regexp {^(hold|scan_delay_)} $prefix]} {
    dict incr hold_ends [join [ends [pin_net $inst OUTPUT]] +]
    set from [start $inst]
    dict incr hold_starts [expr {[string match "input port*" $from] ? [regsub {\[\d+\]$} $from {}] : $from}]
  }
}

# REPORT
puts "buffer_origins $level [file normalize $checked], earlier stages read: [join [dict keys $earlier] { }]"
puts [format "cells %d, buffers %d, inverters %d, inverter pairs %d" $cells $buffers $inverters $pairs]
set total 0
foreach {origin label} $origin_names {
  set count [expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}]
  puts [format "origin %-22s %6d" $label $count]
  incr total $count
}
foreach key [lsort [dict keys $prefixes]] {
  puts [format "prefix %-10s %-14s %-32s %6d" {*}$key [dict get $prefixes $key]]
}
foreach key [lsort [dict keys $masters]] {
  puts [format "master %-10s %-28s %6d" {*}$key [dict get $masters $key]]
}
foreach key [lsort [dict keys $hold_ends]] {
  puts [format "hold_end %-24s %6d" $key [dict get $hold_ends $key]]
}
foreach key [lsort [dict keys $hold_starts]] {
  puts [format "hold_start %-24s %6d" $key [dict get $hold_starts $key]]
}
if {$buffers == 0} {
  fail "no buffers in $checked"
}
if {$total + $unknown != $buffers} {
  fail "origins add up to $total of $buffers buffers"
}
finish
