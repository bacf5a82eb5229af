set root [file normalize [file join [file dirname [info script]] ..]]
set options [dict create -run "" -uncharged "" -constraints $root/constraints -overlay "" \
  -modes {func shift capture mbist} -corners {SS FF} -report "" -table "" -name ""]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "usage: budget_check.tcl -run FOLDER -uncharged FILE ?-constraints FOLDER? ?-overlay FOLDER? ?-report FILE?\
      ?-table RST -name RUN?"
    exit 2
  }
  dict set options $key [expr {$key in {-modes -corners -name} ? $value : [file normalize $value]}]
}
dict with options {}
set constraints ${-constraints}
set overlay ${-overlay}

source $root/scripts/levels.tcl

# The top's constraints leave these groups without paths in the modes named,
# on the sides named.
set untimed {
  {func capture mbist} {scan_ in}  {late}       "the top takes its scan inputs out of setup"
  {func capture mbist} {scan_ out} {late early} "scan_en low holds every chain end low"
  {func capture mbist} {scan_en in} {late early} "scan_en is held low"
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

# SDC BUDGETS
# A partition's SDC is run in an interpreter of its own, in which the
# constraint commands only record their arguments. A mode that the partition
# does not have is timed with its functional constraints.
proc sdc_file {level mode} {
  foreach name [list $mode func] {
    foreach folder [list $::overlay $::constraints] {
      if {$folder ne "" && [file readable $folder/$level/$name.sdc]} {
        return $folder/$level/$name.sdc
      }
    }
  }
  return ""
}

proc read_sdc {file} {
  set sdc [interp create]
  $sdc alias overlaid overlaid
  $sdc eval {
    set ::record {}
    rename source tcl_source
    proc source {file} {
      if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} return
      uplevel #0 [list tcl_source [overlaid $file]]
    }
    foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay} {
      proc $command {args} "lappend ::record \[list $command \$args\]"
    }
    # The helper that places the port delays at the mean clock arrival needs
    # a timer, and the budgets count from that arrival anyway. Exceptions
    # leave the port delays as they are.
    proc set_case_analysis {args} {}
    proc set_timing_derate {args} {}
    proc set_false_path {args} {}
    proc get_cells {args} { return {} }
    proc get_ports {args} { return [list ports {*}[lsearch -all -inline -not -glob [concat {*}$args] -*]] }
    proc get_clocks {args} { return [list clocks {*}$args] }
    proc get_lib_cells {args} { return [list lib_cells {*}$args] }
    proc all_inputs {args} { return [list inputs {*}$args] }
    proc all_outputs {args} { return [list outputs] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc unknown {args} { error "the budget check does not know the SDC command [lindex $args 0]" }
  }
  set failed [catch {$sdc eval [list source $file]} message]
  set record [expr {$failed ? {} : [$sdc eval {set ::record}]}]
  interp delete $sdc
  if {$failed} {
    error "$file: $message"
  }
  return $record
}

# A file of the overlay replaces the same file of the constraints folder.
proc overlaid {file} {
  set file [file normalize $file]
  if {$::overlay ne "" && [string first $::overlay/ $file] == 0 && ![file exists $file]} {
    return $::constraints/[string range $file [string length $::overlay/] end]
  }
  return $file
}

proc matches {target port direction clocks} {
  switch [lindex $target 0] {
    ports {
      foreach pattern [lrange $target 1 end] {
        if {[string match $pattern $port]} {
          return 1
        }
      }
      return 0
    }
    inputs { return [expr {$direction eq "in" && !("-no_clocks" in $target && $port in $clocks)}] }
    outputs { return [expr {$direction eq "out"}] }
  }
  error "SDC target $target is not a port collection"
}

# The clock period and uncertainty, and every port delay, driver and load
# that the SDC sets, in the order set.
proc budgets {file} {
  set found [dict create period {} setup 0.0 hold 0.0 clocks {} delays {} drivers {} loads {}]
  foreach call [read_sdc $file] {
    lassign $call command arguments
    switch $command {
      create_clock {
        dict set found period [lindex $arguments [lsearch $arguments -period]+1]
        dict lappend found clocks {*}[lrange [lindex $arguments end] 1 end]
      }
      set_clock_uncertainty {
        foreach side {setup hold} {
          if {"-$side" in $arguments} {
            dict set found $side [lindex $arguments [lsearch $arguments -$side]+1]
          }
        }
      }
      set_driving_cell {
        dict lappend found drivers [list [lindex $arguments [lsearch $arguments -lib_cell]+1] [lindex $arguments end]]
      }
      set_load {
        dict lappend found loads [list [lindex $arguments end-1] [lindex $arguments end]]
      }
      set_input_delay - set_output_delay {
        set sides {}
        set words {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
          set word [lindex $arguments $index]
          switch -- $word {
            -clock - -reference_pin { incr index }
            -max - -min { lappend sides [string range $word 1 end] }
            default {
              if {[string match -* $word] && ![string is double -strict $word]} {
                error "$file: $command $word is not understood"
              }
              lappend words $word
            }
          }
        }
        if {[llength $words] != 2} {
          error "$file: $command $arguments"
        }
        foreach side [expr {[llength $sides] ? $sides : {max min}}] {
          dict lappend found delays [list [dict get {set_input_delay in set_output_delay out} $command] $side {*}$words]
        }
      }
    }
  }
  if {![string is double -strict [dict get $found period]]} {
    error "$file: no clock period"
  }
  return $found
}

# The last command that names a port decides, as in the timer.
proc port_budget {budgets port direction} {
  set figures [dict create max none min none driver - load -]
  set clocks [dict get $budgets clocks]
  foreach delay [dict get $budgets delays] {
    lassign $delay kind side value target
    if {$kind eq $direction && [matches $target $port $direction $clocks]} {
      dict set figures $side $value
    }
  }
  foreach {key name} {drivers driver loads load} {
    foreach pair [dict get $budgets $key] {
      if {[matches [lindex $pair 1] $port $direction $clocks]} {
        dict set figures $name [lindex $pair 0]
      }
    }
  }
  return $figures
}

# MEASUREMENTS
# Every partition input comes from the top, except the candidates, which
# come from bank i (cand<i>_ on the arbiter), and the decisions, which come
# from the arbiter.
proc sender {instance group direction} {
  if {$direction eq "out"} {
    return $instance
  }
  if {[regexp {^cand([0-9])_$} $group -> bank]} {
    return u_bank$bank
  }
  return [expr {$group eq "dec_" ? "u_arbiter" : "top"}]
}

proc read_measurement {file} {
  set found [dict create edges {} credits {} pins {}]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      edges { dict set found edges [lindex $fields 1] [lrange $fields 2 3] }
      credit { dict set found credits [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      pin { dict lappend found pins [lrange $fields 1 end] }
    }
  }
  close $channel
  return $found
}

# Spread of each partition's clock in flat timing that its own run does not
# charge, by mode and corner, from the clock levels check.
proc read_uncharged {file} {
  set found {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] mode corner instance spread
    dict set found $mode $corner $instance $spread
  }
  close $channel
  return $found
}

# CHECK
# Times are ps in flat timing. The timer counts a port delay from its
# reference register's late arrival on a max path and from its early
# arrival on a min path, so the budgets count from the late and early means
# of the levels' registers. An output's latest arrival after its own
# level's late mean must leave the output margin in its share (the period
# less the setup uncertainty and the output delay), and its earliest after
# the early mean must not come before the negated -min delay. An input's
# latest arrival after the receiver's late mean, plus the spread that the
# receiver's own run does not charge and less the common-path credit
# between sender and receiver, must not pass the input delay. Counted from
# the sender's late mean it must not pass the input delay less the
# allowance. Its earliest arrival after the receiver's early mean, less
# that spread and plus the credit, must not come before the -min delay.
set rows {}
set sdc_files {}
set uncharged {}
if {${-uncharged} eq "" || ![file readable ${-uncharged}]} {
  fail "no uncharged spread, [expr {${-uncharged} eq "" ? "no file named" : "${-uncharged} is missing"}]"
} else {
  set uncharged [read_uncharged ${-uncharged}]
}
foreach mode ${-modes} {
  foreach corner ${-corners} {
    set file ${-run}/${mode}_$corner/pins.tsv
    if {![file readable $file]} {
      fail "$mode $corner: no measurement, $file is missing"
      continue
    }
    set measured [read_measurement $file]
    set edges [dict get $measured edges]
    set pins [dict get $measured pins]
    set complete 1
    foreach level [concat top [dict keys $partitions]] {
      if {![dict exists $edges $level]} {
        fail "$mode $corner: no late and early mean for $level in $file"
        set complete 0
      }
    }
    foreach instance [dict keys $partitions] {
      if {[lsearch -index 0 $pins $instance] < 0} {
        fail "$mode $corner: $file has no pins of $instance"
      }
      if {![dict exists $uncharged $mode $corner $instance]} {
        fail "$mode $corner: no uncharged spread for $instance"
        set complete 0
      }
    }
    if {!$complete} continue
    set groups {}
    foreach pin $pins {
      lassign $pin instance port direction group late early
      set level [dict get $partitions $instance]
      if {![dict exists $sdc_files $level $mode]} {
        set sdc [sdc_file $level $mode]
        if {$sdc eq ""} {
          fail "$level $mode: no SDC"
          dict set sdc_files $level $mode {}
        } elseif {[catch {budgets $sdc} budgets]} {
          fail "$level $mode: $budgets"
          dict set sdc_files $level $mode {}
        } else {
          dict set sdc_files $level $mode [list $sdc $budgets]
        }
      }
      lassign [dict get $sdc_files $level $mode] sdc budgets
      if {$sdc eq ""} continue
      set budget [port_budget $budgets $port $direction]
      if {[dict get $budget max] eq "none" || [dict get $budget min] eq "none"} {
        fail "$mode $corner $instance/$port: [file tail [file dirname $sdc]]/[file tail $sdc] gives no [expr {$direction eq "in" ? "input" : "output"}] delay"
        continue
      }
      set from [sender $instance $group $direction]
      lassign [dict get $edges $instance] own_late own_early
      set sent_late [lindex [dict get $edges $from] 0]
      set spread 0.0
      set credit 0.0
      if {$direction eq "in"} {
        set spread [dict get $uncharged $mode $corner $instance]
        if {![dict exists $measured credits $from $instance]} {
          fail "$mode $corner: no common-path credit between $from and $instance in $file"
          continue
        }
        set credit [dict get $measured credits $from $instance]
      }

      set period [dict get $budgets period]
      set key [list $mode $corner $instance $group $direction]
      if {![dict exists $groups $key]} {
        set class [pair_class $from [expr {$direction eq "in" ? $instance : "-"}]]
        set allowance [expr {$direction eq "in" ? [dict get $::allowances $class] : "-"}]
        set limit [expr {$direction eq "in" ? [dict get $budget max]
          : $period - [dict get $budgets setup] - [dict get $budget max] - $::output_margin}]
        dict set groups $key [dict create sdc $sdc sender $from budget $budget period $period \
          setup [dict get $budgets setup] limit $limit allowance $allowance spread $spread credit $credit \
          sender_limit [expr {$direction eq "in" ? [dict get $budget max] - $allowance : "-"}] \
          early_limit [expr {$direction eq "in" ? [dict get $budget min] : -[dict get $budget min]}] \
          late none late_port - sent none sent_port - early none early_port -]
      }
      set entry [dict get $groups $key]
      if {[string is double -strict $late]} {
        set used [expr {$late - $own_late + $spread - $credit}]
        if {[dict get $entry late] eq "none" || $used > [dict get $entry late]} {
          dict set entry late $used
          dict set entry late_port $port
        }
        set used [expr {$late - $sent_late}]
        if {$direction eq "in" && ([dict get $entry sent] eq "none" || $used > [dict get $entry sent])} {
          dict set entry sent $used
          dict set entry sent_port $port
        }
      }
      # Where minimum delays differ within a group, the earliest port is the
      # one nearest its own limit.
      if {[string is double -strict $early]} {
        set used [expr {$early - $own_early - $spread + $credit}]
        set early_limit [expr {$direction eq "in" ? [dict get $budget min] : -[dict get $budget min]}]
        if {[dict get $entry early] eq "none" ||
            $used - $early_limit < [dict get $entry early] - [dict get $entry early_limit]} {
          dict set entry early $used
          dict set entry early_port $port
          dict set entry early_limit $early_limit
        }
      }
      dict set groups $key $entry
    }
    set rows [dict merge $rows $groups]
  }
}

# VERDICTS
proc untimed_reason {mode group direction side} {
  foreach {modes pattern sides reason} $::untimed {
    if {$mode in $modes && "$group $direction" eq $pattern && $side in $sides} {
      return $reason
    }
  }
  return ""
}

proc order {first second} {
  set rank {func 0 shift 1 capture 2 mbist 3 SS 0 FF 1 u_bank0 0 u_bank1 1 u_bank2 2 u_bank3 3 u_arbiter 4 top 5}
  set keys [lmap key [list $first $second] {
    lmap word $key {expr {[dict exists $rank $word] ? [dict get $rank $word] : $word}}
  }]
  return [string compare [lindex $keys 0] [lindex $keys 1]]
}

set lines {}
lappend lines "Latest and earliest arrival of clk's data at each partition pin group in flat timing (${-run})," \
  "in ps after the late or early mean arrival of clk at the registers of the level named, inputs with the" \
  "receiver's uncharged spread and the common-path credit, against the budgets of the partitions' SDCs." \
  "Allowances for skew between levels: [join [lmap {class value} $allowances {string cat $class " " [ps $value]}] {, }] ps;" \
  "outputs keep [ps $output_margin] ps of their share." ""
set format "%-7s %-3s %-9s %-6s %-3s %6s %6s  %8s %8s %-17s  %-9s %8s %8s  %8s %8s %-17s  %s"
lappend lines [format $format mode cnr instance group dir max min limit latest "at port" sender limit latest min earliest "at port" verdict]
foreach key [lsort -command order [dict keys $rows]] {
  lassign $key mode corner instance group direction
  dict with rows $key {}
  set failed {}
  set notes {}
  foreach side {late early} {
    if {[set $side] ne "none"} continue
    set reason [untimed_reason $mode $group $direction $side]
    if {$reason eq ""} {
      lappend failed "no $side arrival"
    } else {
      lappend notes "no $side arrival ($reason)"
    }
  }
  if {[string is double -strict $late] && $late > $limit} {
    lappend failed "late by [ps [expr {$late - $limit}]]"
  }
  if {$direction eq "in" && [string is double -strict $sent] && $sent > $sender_limit} {
    lappend failed "sender late by [ps [expr {$sent - $sender_limit}]]"
  }
  if {[string is double -strict $early] && $early < $early_limit} {
    lappend failed "early by [ps [expr {$early_limit - $early}]]"
  }
  foreach verdict $failed {
    fail "$mode $corner $instance $group $direction: $verdict"
  }
  lappend lines [format $format $mode $corner $instance $group $direction [dict get $budget max] [dict get $budget min] \
    [ps $limit] [ps $late] $late_port [expr {$direction eq "in" ? $sender : "-"}] [ps $sender_limit] [ps $sent] \
    [ps $early_limit] [ps $early] $early_port [join [concat [expr {[llength $failed] ? "FAIL" : "ok"}] $failed $notes] {, }]]
}
lappend lines ""
dict for {level files} $sdc_files {
  dict for {mode pair} $files {
    lappend lines "$level $mode: [lindex $pair 0]"
  }
}
if {[llength $failures]} {
  lappend lines ""
}
lappend lines {*}[lmap failure $failures {string cat "FAIL " $failure}] "budget check: [llength $failures] failures"
if {${-report} ne ""} {
  set channel [open ${-report} w]
  puts $channel [join $lines \n]
  close $channel
}
puts [join $lines \n]

# TABLE
# The worst of the four banks and of both corners, with the modes of equal
# budgets in one row, between the marker comments of the document.
proc where {row} {
  lassign $row mode corner instance
  return [expr {[string match u_bank* $instance] ? "$instance, $mode $corner" : "$mode $corner"}]
}

proc whole {value} {
  return [expr {$value == round($value) ? int(round($value)) : [ps $value]}]
}

if {${-table} ne ""} {
  set entries {}
  foreach key [dict keys $rows] {
    lassign $key mode corner instance group direction
    set row [dict get $rows $key]
    set budget [dict get $row budget]
    set signature [list [dict get $budget max] [dict get $budget min] [dict get $budget driver] [dict get $budget load] \
      [dict get $row period] [dict get $row setup]]
    dict lappend entries [list [dict get $partitions $instance] $group $direction] $signature $key
  }
  set text {}
  foreach level {tme_bank tme_arbiter} {
    lappend text ".. list-table:: $level[expr {$level eq "tme_bank" ? ", worst of the four banks" : ""}]" \
      "   :header-rows: 1" "" \
      "   * - Group" "     - Modes" "     - Delay, max / min" "     - Driver or load" "     - Derived as" \
      "     - Latest after own clock" "     - Latest after sender's clock" "     - Earliest after own clock"
    foreach entry [lsort [lmap name [dict keys $entries] {if {[lindex $name 0] ne $level} continue; set name}]] {
      lassign $entry level group direction
      set sets {}
      foreach {signature key} [dict get $entries $entry] {
        dict lappend sets $signature $key
      }
      foreach {signature keys} $sets {
        lassign $signature max min driver load period setup
        set modes [lsort -unique [lmap key $keys {lindex $key 0}]]
        set modes [lmap mode ${-modes} {if {$mode ni $modes} continue; set mode}]
        set worst {late {} sent {} early {}}
        foreach key $keys {
          set row [dict get $rows $key]
          foreach {figure sense} {late 1 sent 1 early -1} {
            set value [dict get $row $figure]
            if {![string is double -strict $value]} continue
            set best [dict get $worst $figure]
            if {$best eq "" || $sense * $value > $sense * [lindex $best 0]} {
              dict set worst $figure [list $value $key]
            }
          }
        }
        set row [dict get $rows [lindex $keys 0]]
        if {$direction eq "in"} {
          set derived "[whole $period] - [whole $setup] - [whole [expr {$period - $setup - $max}]] =\
            [whole [dict get $row sender_limit]] + [whole [dict get $row allowance]]"
        } else {
          set derived "[whole $period] - [whole $setup] - [whole $max] = [whole [expr {$period - $setup - $max}]],\
            less [whole $output_margin] of margin"
        }
        set cells {}
        foreach {figure limit sense} [list late [dict get $row limit] 1 sent [dict get $row sender_limit] 1 \
            early [dict get $row early_limit] -1] {
          set best [dict get $worst $figure]
          if {$figure eq "sent" && $direction eq "out"} {
            lappend cells "-"
          } elseif {$best eq ""} {
            set reason [untimed_reason [lindex $modes 0] $group $direction [expr {$figure eq "early" ? "early" : "late"}]]
            lappend cells [expr {$reason eq "" ? "none" : "none ($reason)"}]
          } else {
            set value [lindex $best 0]
            set miss [expr {$sense * $value > $sense * $limit ? ", miss" : ""}]
            lappend cells "[ps $value] against [whole $limit]$miss ([where [lindex $best 1]])"
          }
        }
        lappend text "   * - ``$group`` $direction" \
          "     - [join $modes {, }]" "     - [whole $max] / [whole $min]" \
          "     - [expr {$direction eq "in" ? $driver : "$load fF"}]" "     - $derived" \
          {*}[lmap cell $cells {string cat "     - " $cell}]
      }
    }
    lappend text ""
  }

  set begin ".. The tables below are generated by scripts/budget_check.tcl (make budget-table)."
  set end ".. End of the generated tables."
  set channel [open ${-table}]
  set document [split [read -nonewline $channel] \n]
  close $channel
  set first [lsearch -exact $document $begin]
  set last [lsearch -exact $document $end]
  if {$first < 0 || $last < $first} {
    puts "FAIL ${-table} has no generated table between the lines '$begin' and '$end'"
    exit 1
  } else {
    set name [expr {${-name} eq "" ? [file tail ${-run}] : ${-name}}]
    set document [concat [lrange $document 0 $first] [list "" \
      "Figures from the flat timing run ``$name``, in ps. An input delay is the period" \
      "less the setup uncertainty and the partition's own share, and holds the sender's" \
      "share and the allowance between the two levels. An output delay is the period less" \
      "the uncertainty and the partition's own share, of which [whole $output_margin] ps must be left in flat" \
      "timing. Latest arrivals count from the late mean arrival of clk at the registers of" \
      "the partition or of the sender, earliest arrivals from the early mean, and an input's" \
      "own figures add the receiver's uncharged spread less the common-path credit. The" \
      "worst partition, mode and corner is in parentheses." ""] [lrange $text 0 end-1] [list ""] [lrange $document $last end]]
    set channel [open ${-table} w]
    puts $channel [join $document \n]
    close $channel
  }
}

# Writing the table succeeds whatever the budgets' verdict.
exit [expr {${-table} eq "" && [llength $failures] > 0}]
