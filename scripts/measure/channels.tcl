source [file join [file dirname [info script]] measured.tcl]

if {$level ne "tme_top"} {
  puts "FAIL channels $level: channels are measured at tme_top only"
  exit 1
}
read_measured channels
set block [ord::get_db_block]

# PARTITION INSTANCES
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {tme_bank tme_arbiter}} continue
  set box [$inst getBBox]
  dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1e3}}]
}
set names [lsort -dictionary [dict keys $boxes]]
puts "partitions   $names"
set failures 0
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_arbiter} {
  if {$name ni $names} {
    puts "FAIL channels: no partition instance $name"
    incr failures
  }
}

# GAPS BETWEEN NEIGHBOURS
# Two partitions are neighbours when their facing edges overlap and no third
# partition reaches into the space between them.
proc between {a b c} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  lassign $c cx0 cy0 cx1 cy1
  set x0 [expr {min($ax1, $bx1)}]
  set x1 [expr {max($ax0, $bx0)}]
  set y0 [expr {min($ay1, $by1)}]
  set y1 [expr {max($ay0, $by0)}]
  return [expr {$cx0 < max($x0, $x1) && $cx1 > min($x0, $x1) && $cy0 < max($y0, $y1) && $cy1 > min($y0, $y1)}]
}

set gaps [dict create]
foreach a $names {
  foreach b $names {
    if {[lsort -dictionary [list $a $b]] ne [list $a $b] || $a eq $b} continue
    lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $b] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set direction north-south
    } elseif {$ay0 < $by1 && $by0 < $ay1} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set direction east-west
    } else {
      continue
    }
    set blocked 0
    foreach c $names {
      if {$c ni [list $a $b] && [between [dict get $boxes $a] [dict get $boxes $b] [dict get $boxes $c]]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    dict set gaps "$a $b" $gap
    puts [format "gap          %-9s to %-9s %-11s %7.2f um" $a $b $direction $gap]
    if {$gap < 0} {
      puts "FAIL channels: $a and $b overlap"
      incr failures
    }
  }
}
if {[dict size $gaps] == 0} {
  puts "FAIL channels: no neighbouring partitions found"
  exit 1
}

# STACKED BANKS
foreach pair {{u_bank0 u_bank2} {u_bank1 u_bank3}} {
  if {![dict exists $gaps $pair]} {
    puts "FAIL channels: [join $pair " and "] are not neighbours"
    incr failures
    continue
  }
  set gap [dict get $gaps $pair]
  set ok [expr {$gap >= 0 && $gap <= 10.0}]
  puts [format "%s channel [join $pair " to "]: %.2f um, limit 10 um" [expr {$ok ? "PASS" : "FAIL"}] $gap]
  incr failures [expr {!$ok}]
}

puts "[expr {$failures ? "FAIL" : "PASS"}] channels: $failures failures"
exit [expr {$failures > 0}]
