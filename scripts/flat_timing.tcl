package require json

set out $::env(TME_FLAT_OUT)
file mkdir $out

proc ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

# SUMMARY
# Reads the result of every session of a run, and the levels' own slack from
# their sign-off reports where those exist.
if {[info exists ::env(TME_FLAT_STEP)] && $::env(TME_FLAT_STEP) eq "summary"} {
  set failures {}
  set kinds {broadcast candidates decisions result}
  set levels {}
  foreach {level report} $::env(TME_FLAT_REPORTS) {
    if {[file readable $report]} {
      set file [open $report]
      dict set levels $level [dict get [json::json2dict [read $file]] figures]
      close $file
    } else {
      dict set levels $level {}
    }
  }

  set table {}
  lappend table [format "%-8s %-3s %-10s %9s %10s %9s %10s   %-26s %-26s" \
    mode cnr clocks "setup WNS" "setup TNS" "hold WNS" "hold TNS" "worst crossing, setup" "worst crossing, hold"]
  set sources {}
  set crossing_table {}
  lappend crossing_table [format "%-8s %-3s %s" mode cnr [join [lmap kind $kinds {format "%-21s" $kind}] " "]]
  set own_table {}
  lappend own_table [format "%-8s %-3s %s" mode cnr [join [lmap level [dict keys $levels] {format "%-17s" $level}] " "]]
  foreach mode $::env(TME_FLAT_MODES) {
    foreach corner $::env(TME_FLAT_CORNERS) {
      set folder $out/${mode}_$corner
      if {![file readable $folder/result.tcl]} {
        lappend failures "$mode $corner: no result, see $folder/session.log"
        lappend table [format "%-8s %-3s %s" $mode $corner "no result"]
        continue
      }
      set file [open $folder/result.tcl]
      set result [read $file]
      close $file
      if {![llength $sources] && [dict exists $result layouts]} {
        dict for {level layout} [dict get $result layouts] {
          lappend sources "$level from $layout"
        }
      }
      if {[dict get $result status] eq "error"} {
        lappend failures "$mode $corner: [dict get $result message]"
        lappend table [format "%-8s %-3s %s" $mode $corner "session failed"]
        continue
      }
      set worst {}
      foreach side {setup hold} {
        set slack {}
        dict for {row figures} [dict get $result crossings] {
          set value [dict get $figures $side slack]
          if {$value ne "none" && ($slack eq "" || $value < $slack)} {
            set slack $value
            dict set worst $side "[ps $value] $row"
          }
        }
        if {$slack eq ""} {
          dict set worst $side "no path"
        }
        foreach figure [list ${side}_wns ${side}_tns] {
          if {[dict get $result $figure] < 0} {
            lappend failures "$mode $corner: $side [string range $figure end-2 end] [ps [dict get $result $figure]] ps"
          }
        }
      }
      lappend table [format "%-8s %-3s %-10s %9s %10s %9s %10s   %-26s %-26s" $mode $corner \
        [dict get $result clocks] [ps [dict get $result setup_wns]] [ps [dict get $result setup_tns]] \
        [ps [dict get $result hold_wns]] [ps [dict get $result hold_tns]] [dict get $worst setup] [dict get $worst hold]]

      set cells {}
      foreach kind $kinds {
        set pair {}
        foreach side {setup hold} {
          set slack none
          dict for {row figures} [dict get $result crossings] {
            if {[lindex $row 0] ne $kind} continue
            set value [dict get $figures $side slack]
            if {$value ne "none" && ($slack eq "none" || $value < $slack)} {
              set slack $value
            }
          }
          lappend pair [ps $slack]
        }
        lappend cells [format "%-21s" [join $pair " / "]]
      }
      lappend crossing_table [format "%-8s %-3s %s" $mode $corner [join $cells " "]]

      # Sign-off figures are in ns and named by corner as the run names it.
      set cells {}
      dict for {level figures} $levels {
        set own {}
        foreach side {setup hold} {
          set value "-"
          foreach name [list $corner [string tolower $corner] [dict get {SS slow FF fast} $corner]] {
            if {[dict exists $figures ${side}_slack_${mode}_${name}_ns]} {
              set value [ps [expr {1000 * [dict get $figures ${side}_slack_${mode}_${name}_ns]}]]
            }
          }
          lappend own $value
        }
        lappend cells [format "%-17s" [expr {[dict size $figures] ? [join $own " / "] : "no run"}]]
      }
      lappend own_table [format "%-8s %-3s %s" $mode $corner [join $cells " "]]
    }
  }

  set lines [concat $sources {{}} $table {{}} {{Worst slack of each crossing, setup / hold (ps)}} $crossing_table \
    {{}} {{Each level's own sign-off run, setup / hold (ps)}} $own_table]
  if {[llength $failures]} {
    lappend lines ""
  }
  lappend lines {*}[lmap failure $failures {string cat "FAIL " $failure}] "flat timing: [llength $failures] failures"
  set file [open $out/summary.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

# SESSION
source $::env(TME_ROOT)/flow/common.tcl

set mode $::env(TME_FLAT_MODE)
set corner $::env(TME_FLAT_CORNER)
set clocks [expr {[info exists ::env(TME_FLAT_CLOCKS)] ? $::env(TME_FLAT_CLOCKS) : "propagated"}]
set sdc [expr {[info exists ::env(TME_FLAT_SDC)] ? $::env(TME_FLAT_SDC) : "$root/constraints/tme_top/$mode.sdc"}]
set sram_lib $platform/lib/NLDM/fakeram_256x128.lib
set partitions {u_bank0 tme_bank u_bank1 tme_bank u_bank2 tme_bank u_bank3 tme_bank u_arbiter tme_arbiter}
set report $out/report.txt
file delete $report

set result [dict create mode $mode corner $corner clocks $clocks status error \
  message "the session stopped early, see session.log"]
proc save {} {
  set file [open $::out/result.tcl w]
  puts $file $::result
  close $file
}
proc stop {message} {
  dict set ::result status error
  dict set ::result message $message
  save
  puts "FAIL $message"
  exit 1
}
save

# INPUTS
set layouts [dict create tme_top $::env(TME_FLAT_TOP) tme_bank $::env(TME_FLAT_BANK) tme_arbiter $::env(TME_FLAT_ARBITER)]
dict set result layouts $layouts
set missing {}
foreach file [concat [liberty_files $corner] [list $sram_lib $sdc]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
dict for {level folder} $layouts {
  foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  stop "missing inputs: [join $missing {, }]"
}

# LIBRARIES
# The cells come first so that the session's units are ps and fF.
suppress_msg 1212
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_liberty $sram_lib

# NETLISTS
foreach level {tme_bank tme_arbiter tme_top} {
  read_verilog [dict get $layouts $level]/layout/final.v
}
link_design tme_top

# A netlist that declares a partition as an empty module would leave that
# partition's paths out.
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $level
      || [llength [get_cells -quiet $instance/*]] < 100} {
    stop "$instance is not linked to the netlist of $level"
  }
}

# Physical cells without a Liberty view link as empty black boxes. Any other
# cell without a view is an error, since its paths would go untimed.
set views {}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set cell [get_property $inst ref_name]
  if {![dict exists $views $cell]} {
    dict set views $cell [llength [get_lib_cells -quiet */$cell]]
  }
  if {![dict get $views $cell] && [llength [get_pins -quiet -of_objects $inst]]} {
    lappend unlinked "[get_full_name $inst] ($cell)"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances without a Liberty view: [lrange $unlinked 0 4]"
}

# PARASITICS
read_spef [dict get $layouts tme_top]/parasitics/$corner.spef
foreach {instance level} $partitions {
  read_spef -path $instance [dict get $layouts $level]/parasitics/$corner.spef
}

# CONSTRAINTS
# Only the top's SDC is read. With the tree built, its port budgets count
# from the mean arrival at every register of the flat design, the
# partitions' registers included, and not at the top's own registers alone.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
# The object queries are recorded while the SDC is read. OpenSTA maps a
# hierarchical pin in an exception to a leaf pin, so the constraints written
# back would hide one.
set queried {}
foreach command {get_pins get_cells get_nets} {
  rename ::$command ::flat_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set objects [::flat_COMMAND {*}$args]
    lappend ::queried COMMAND $objects
    return $objects
  }]
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
foreach command {get_pins get_cells get_nets} {
  rename ::$command {}
  rename ::flat_$command ::$command
}
puts $sdc_log
if {$failed} {
  stop "read_sdc: $message"
}
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|matches nothing|no .* match}]
if {[llength $unmatched]} {
  stop "the SDC names objects missing from the flat netlist: [lindex $unmatched 0]"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $out/applied.sdc

# Every pin that the SDC names must be a port or a leaf pin, so that it means
# the same flat as in the top's own run.
set named 0
set hierarchical {}
foreach {command objects} $queried {
  foreach object $objects {
    incr named
    set name [get_full_name $object]
    switch $command {
      get_pins {
        if {[get_property $object is_hierarchical]} {
          lappend hierarchical "pin $name"
        }
      }
      get_cells {
        if {[get_property $object is_hierarchical]} {
          lappend hierarchical "instance $name"
        }
      }
      get_nets {
        lappend hierarchical "net $name"
      }
    }
  }
}
dict set result sdc_objects $named
if {[llength $hierarchical]} {
  stop "the SDC names [llength $hierarchical] objects that are not ports or leaf pins: [lrange $hierarchical 0 4]"
}

# ANNOTATION
# A driver without parasitics is allowed only where nothing loads it, or on
# a clock net while clocks are ideal, since the placement estimate leaves
# clock nets out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $report a]
puts $file $annotation
close $file
if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]] != 2} {
  stop "report_parasitic_annotation gave no count of unannotated drivers"
}
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}
set unannotated {}
set excused 0
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+)} $line]} {
    set listed 1
    continue
  }
  if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "report_parasitic_annotation names $name, which is not in the netlist"
  }
  if {![load_count $pin] || ($clocks eq "ideal" && [sta::is_clock $pin])} {
    incr excused
  } else {
    lappend unannotated $name
  }
}
dict set result unannotated [llength $unannotated]
dict set result unloaded_or_ideal $excused
if {[llength $unannotated]} {
  stop "[llength $unannotated] loaded drivers have no or partial parasitics: [lrange $unannotated 0 4]"
}

# SLACK
foreach {side delay} {setup max hold min} {
  dict set result ${side}_wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  dict set result ${side}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
}

# CROSSINGS
# Each row is timed through the partition pins of one transfer.
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set crossings [dict create]
foreach bank $banks {
  dict set crossings [list broadcast $bank] \
    "$bank/bc_* $bank/bist_en $bank/bist_ce $bank/bist_we $bank/bist_addr* $bank/bist_wbit $bank/bist_cmp $bank/bist_xbit $bank/rst_n"
}
dict set crossings {broadcast u_arbiter} {u_arbiter/bc_* u_arbiter/rst_n}
foreach bank $banks {
  dict set crossings [list candidates $bank] $bank/cand_*
}
foreach bank $banks {
  dict set crossings [list decisions $bank] $bank/dec_*
}
dict set crossings {result u_arbiter} u_arbiter/res_*
foreach bank $banks {
  dict set crossings [list result $bank] $bank/bist_fail*
}

dict set result crossings {}
set worst_rows {}
dict for {row patterns} $crossings {
  set pins [get_pins $patterns]
  foreach {side delay} {setup max hold min} {
    set slack none
    set path_text ""
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
        set path_text "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
    dict set result crossings $row $side [dict create slack $slack path $path_text]
    set kind [list [lindex $row 0] $side]
    if {$slack ne "none" && (![dict exists $worst_rows $kind] || $slack < [lindex [dict get $worst_rows $kind] 0])} {
      dict set worst_rows $kind [list $slack $row]
    }
  }
}

# REPORT
set file [open $report a]
puts $file "flat timing of tme_top, mode $mode, corner $corner, $clocks clocks"
puts $file "sdc $sdc"
dict for {level folder} $layouts {
  puts $file "$level $folder"
}
puts $file ""
foreach side {setup hold} {
  puts $file [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $side [dict get $result ${side}_wns] [dict get $result ${side}_tns]]
}
puts $file ""
puts $file [format "%-24s %9s %9s  %s" crossing setup hold "worst setup path"]
dict for {row figures} [dict get $result crossings] {
  puts $file [format "%-24s %9s %9s  %s" $row [ps [dict get $figures setup slack]] \
    [ps [dict get $figures hold slack]] [dict get $figures setup path]]
}
close $file

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
dict for {kind worst} $worst_rows {
  lassign $kind name side
  set row [lindex $worst 1]
  report_checks -through [get_pins [dict get $crossings $row]] -path_delay [dict get {setup max hold min} $side] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
}
check_setup -verbose >> $report

# RESULT
set negative {}
foreach figure {setup_wns hold_wns} {
  if {[dict get $result $figure] < 0} {
    lappend negative "[lindex [split $figure _] 0] [ps [dict get $result $figure]] ps"
  }
}
dict set result status [expr {[llength $negative] ? "fail" : "ok"}]
dict set result message [expr {[llength $negative] ? "negative slack: [join $negative {, }]" : "no negative slack"}]
save
puts [format "flat %s %s: setup %s ps (TNS %s), hold %s ps (TNS %s), %s" $mode $corner \
  [ps [dict get $result setup_wns]] [ps [dict get $result setup_tns]] \
  [ps [dict get $result hold_wns]] [ps [dict get $result hold_tns]] [dict get $result message]]
exit [expr {[llength $negative] > 0}]
