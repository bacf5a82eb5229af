package require json

set out $::env(TME_FLAT_OUT)
file mkdir $out
set step [expr {[info exists ::env(TME_FLAT_STEP)] ? $::env(TME_FLAT_STEP) : "session"}]

proc ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

# PIN GROUPS
# A partition's ports are grouped by the prefix of their names, and split by
# direction where a prefix has both (bist_, scan_). Ports without a prefix
# form a group each (rst_n), and so does scan_en, whose budgets differ from
# the scan inputs'.
proc port_group {port} {
  if {$port eq "scan_en"} {
    return scan_en
  }
  if {[regexp {^(bc|cand[0-9]*|dec[0-9]*|bist|scan|res)_} $port -> prefix]} {
    return ${prefix}_
  }
  return [regsub {\[.*$} $port {}]
}

# The Liberty views list a macro's supply pins as inputs.
proc supply_pin {pin port} {
  if {[info commands ::ord::get_db] eq "" || [get_property $pin is_hierarchical]} {
    return 0
  }
  set mterm [[[sta::sta_to_db_inst [$pin instance]] getMaster] findMTerm $port]
  return [expr {$mterm ne "NULL" && [$mterm getSigType] in {POWER GROUND}}]
}

proc partition_groups {instances} {
  set groups [dict create]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      set direction [get_property $pin direction]
      if {$port eq "clk" || $direction in {power ground}} continue
      if {[supply_pin $pin $port]} continue
      if {$direction ni {input output}} {
        stop "$instance/$port is a $direction pin"
      }
      dict lappend groups [list $instance [port_group $port] [dict get {input in output out} $direction]] $pin
    }
  }
  if {![dict size $groups]} {
    stop "no partition pins found under $instances"
  }
  return $groups
}

# The worst path through each group, found by the timer, as
# {slack port start end}: port is the partition pin that the path crosses,
# found from the group's leaf pins that map to it.
proc group_paths {groups leaves} {
  set paths [dict create]
  dict for {key pins} $groups {
    set near [dict get $leaves $key]
    foreach {side delay} {setup max hold min} {
      set path [find_timing_paths -through $pins -path_delay $delay]
      if {![llength $path]} {
        dict set paths $key $side {none - - -}
        continue
      }
      set port -
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $near $name]} {
          set port [dict get $near $name]
          break
        }
      }
      dict set paths $key $side [list [get_property $path slack] $port \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $paths
}

proc report_groups {file paths} {
  set channel [open $file a]
  puts $channel [format "%-26s %-5s %9s %-18s  %s" "pin group" side slack port "worst path"]
  dict for {key sides} $paths {
    dict for {side figures} $sides {
      lassign $figures slack port start end
      puts $channel [format "%-26s %-5s %9s %-18s  %s" $key $side [ps $slack] $port "$start to $end"]
    }
  }
  puts $channel ""
  close $channel
}

proc write_groups {file paths} {
  set channel [open $file w]
  puts $channel [join {instance group direction side slack port start end} \t]
  dict for {key sides} $paths {
    dict for {side figures} $sides {
      puts $channel [join [concat $key $side [ps [lindex $figures 0]] [lrange $figures 1 end]] \t]
    }
  }
  close $channel
}

proc read_groups {file} {
  set paths {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set paths [lrange $fields 0 2] [lindex $fields 3] [lrange $fields 4 end]
  }
  close $channel
  return $paths
}

# One line for each partition pin with the latest and earliest arrival of
# clk's data there, after one line for the mean arrival of clk at each
# level's registers, in ps from clk's edge.
proc write_pins {file groups arrivals means {edges {}} {clk_pins {}} {credits {}}} {
  set channel [open $file w]
  puts $channel [join {kind instance port direction group late early} \t]
  dict for {level mean} $means {
    puts $channel [join [list mean $level [ps $mean]] \t]
  }
  dict for {level times} $edges {
    puts $channel [join [list edges $level {*}[lmap time $times {ps $time}]] \t]
  }
  dict for {instance times} $clk_pins {
    puts $channel [join [list clk_pin $instance {*}[lmap time $times {ps $time}]] \t]
  }
  dict for {first seconds} $credits {
    dict for {second figures} $seconds {
      puts $channel [join [list credit $first $second [ps [lindex $figures 0]] [lindex $figures 1]] \t]
    }
  }
  dict for {key pins} $groups {
    lassign $key instance group direction
    foreach pin $pins {
      set name [get_full_name $pin]
      puts $channel [join [list pin $instance [string range $name [string length $instance/] end] $direction $group \
        {*}[lmap time [dict get $arrivals $name] {ps $time}]] \t]
    }
  }
  close $channel
}

proc group_order {first second} {
  set rank {u_bank0 0 u_bank1 1 u_bank2 2 u_bank3 3 u_arbiter 4}
  set keys {}
  foreach key [list $first $second] {
    lassign $key instance group direction
    lappend keys [list [dict get $rank $instance] $group $direction]
  }
  return [string compare [lindex $keys 0] [lindex $keys 1]]
}

# SUMMARY
# Reads the result of every session of a run, and the levels' own slack from
# their sign-off reports where those exist.
if {$step eq "summary"} {
  set failures {}
  set compare [expr {[info exists ::env(TME_FLAT_VIEWS)] && $::env(TME_FLAT_VIEWS)}]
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

  # Groups without a path on the sides named, in the modes named. Where
  # scan_en is low the top takes its scan ports out of setup, and scan_en
  # holds every chain end low in the flat netlist, while the views keep their
  # shift arcs. Any other group without a path fails.
  set unconstrained {
    {func capture mbist} {scan_ in}  {setup}      "the top takes its scan inputs out of setup"
    {func capture mbist} {scan_ out} {setup hold} "scan_en low holds every chain end low"
    {func capture mbist} {scan_en in} {setup hold} "scan_en is held low"
  }

  proc read_result {folder} {
    if {![file readable $folder/result.tcl]} {
      return [dict create status error message "no result, see $folder/session.log"]
    }
    set file [open $folder/result.tcl]
    set result [read $file]
    close $file
    if {[dict get $result status] ne "error" && ![file readable $folder/groups.tsv]} {
      return [dict create status error message "$folder/groups.tsv is missing"]
    }
    return $result
  }

  set table {}
  set columns "%-8s %-3s %-10s %9s %10s %9s %10s %9s %9s   %-26s %-26s"
  lappend table [format $columns mode cnr clocks "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    "views su" "views ho" "worst group, setup" "worst group, hold"]
  set sources {}
  set view_files {}
  set comparison {}
  set own_table {}
  lappend own_table [format "%-8s %-3s %s" mode cnr [join [lmap level [dict keys $levels] {format "%-17s" $level}] " "]]
  foreach mode $::env(TME_FLAT_MODES) {
    foreach corner $::env(TME_FLAT_CORNERS) {
      set folder $out/${mode}_$corner
      set result [read_result $folder]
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
      set flat [read_groups $folder/groups.tsv]
      set view {}
      set view_figures {- -}
      if {$compare} {
        set view_result [read_result $folder/views]
        if {[dict get $view_result status] eq "error"} {
          lappend failures "$mode $corner: Liberty-view session: [dict get $view_result message]"
        } else {
          set view [read_groups $folder/views/groups.tsv]
          set view_figures [list [ps [dict get $view_result setup_wns]] [ps [dict get $view_result hold_wns]]]
          dict set view_files $corner [dict get $view_result views]
        }
      }

      set worst {}
      foreach side {setup hold} {
        set slack none
        dict set worst $side "no path"
        dict for {key sides} $flat {
          set value [lindex [dict get $sides $side] 0]
          if {$value ne "none" && ($slack eq "none" || $value < $slack)} {
            set slack $value
            dict set worst $side "[ps $value] [join [lrange $key 0 1]]"
          }
        }
        foreach figure [list ${side}_wns ${side}_tns] {
          if {[dict get $result $figure] < 0} {
            lappend failures "$mode $corner: $side [string range $figure end-2 end] [ps [dict get $result $figure]] ps"
          }
        }
      }
      lappend table [format $columns $mode $corner [dict get $result clocks] \
        [ps [dict get $result setup_wns]] [ps [dict get $result setup_tns]] \
        [ps [dict get $result hold_wns]] [ps [dict get $result hold_tns]] {*}$view_figures \
        [dict get $worst setup] [dict get $worst hold]]

      # Flat against the views, group by group
      if {$compare && [dict size $view]} {
        foreach key [lsort -command group_order [lsort -unique [concat [dict keys $flat] [dict keys $view]]]] {
          lassign $key instance group direction
          foreach side {setup hold} {
            set figures {}
            foreach {name paths} [list view $view flat $flat] {
              dict set figures $name [expr {[dict exists $paths $key $side] ? [dict get $paths $key $side] : {none - - -}}]
            }
            lassign [dict get $figures view] view_slack view_port
            lassign [dict get $figures flat] flat_slack flat_port
            set difference -
            set note ""
            if {$view_slack eq "none" || $flat_slack eq "none"} {
              set missing [lmap {name value} [list Liberty-view $view_slack flat $flat_slack] {
                if {$value ne "none"} continue
                set name
              }]
              set reason ""
              foreach {modes pair sides why} $unconstrained {
                if {$mode in $modes && "$group $direction" eq $pair && $side in $sides} {
                  set reason $why
                }
              }
              set note [expr {[llength $missing] == 2 ? "no path in either session" : "no path in the $missing session"}]
              if {$reason eq ""} {
                lappend failures "$mode $corner $side $instance $group $direction: $note"
                set note "FAIL $note"
              } else {
                append note " ($reason)"
              }
            } else {
              set difference [expr {$flat_slack - $view_slack}]
              if {$view_port ne $flat_port} {
                set note "the worst paths cross different pins"
              }
            }
            lappend comparison [format "%-8s %-3s %-5s %-9s %-6s %-4s %9s %-18s %9s %-18s %9s  %s" \
              $mode $corner $side $instance $group $direction [ps $view_slack] $view_port [ps $flat_slack] $flat_port \
              [ps $difference] $note]
          }
        }
      }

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

  dict for {corner files} $view_files {
    lappend sources "tme_top at $corner also with the Liberty views [join $files {, }]"
  }
  set lines [concat $sources {{}} $table]
  if {$compare} {
    lappend lines "" \
      "Partition pin groups, Liberty views against flat timing (ps)" \
      "In each session the timer finds the worst path through each group: in the top's own layout and" \
      "extraction with the partitions' Liberty views, and in flat timing. The port is the partition pin" \
      "that the path crosses, and each session's report.txt names its start and end. The difference is" \
      "flat less view, so a negative difference is a view more optimistic than the layout." "" \
      [format "%-8s %-3s %-5s %-9s %-6s %-4s %9s %-18s %9s %-18s %9s" \
        mode cnr side instance group dir view "at port" flat "at port" difference] \
      {*}$comparison
  }
  lappend lines "" "Each level's own sign-off run, setup / hold (ps)" {*}$own_table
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
source $::env(TME_ROOT)/scripts/timing_libs.tcl
source $::env(TME_ROOT)/scripts/levels.tcl

set mode $::env(TME_FLAT_MODE)
set corner $::env(TME_FLAT_CORNER)
set clocks [expr {[info exists ::env(TME_FLAT_CLOCKS)] ? $::env(TME_FLAT_CLOCKS) : "propagated"}]
set sdc [expr {[info exists ::env(TME_FLAT_SDC)] ? $::env(TME_FLAT_SDC) : "$root/constraints/tme_top/$mode.sdc"}]
set sram_lib $platform/lib/NLDM/fakeram_256x128.lib
set partitions {u_bank0 tme_bank u_bank1 tme_bank u_bank2 tme_bank u_bank3 tme_bank u_arbiter tme_arbiter}
set instances [dict keys $partitions]
set report $out/report.txt
file delete $report $out/pins.tsv $out/groups.tsv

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

proc require {files} {
  set missing [lmap file $files {
    if {[file readable $file]} continue
    set file
  }]
  if {[llength $missing]} {
    stop "missing inputs: [join $missing {, }]"
  }
}

# A driver without parasitics is allowed only where nothing loads it, or on
# a clock net while clocks are ideal, since the placement estimate leaves
# clock nets out.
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

proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $::report a]
  puts $file $annotation
  close $file
  if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]] != 2} {
    stop "report_parasitic_annotation gave no count of unannotated drivers"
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
    if {![load_count $pin] || ($::clocks eq "ideal" && [sta::is_clock $pin])} {
      incr excused
    } else {
      lappend unannotated $name
    }
  }
  dict set ::result unannotated [llength $unannotated]
  dict set ::result unloaded_or_ideal $excused
  if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded drivers have no or partial parasitics: [lrange $unannotated 0 4]"
  }
}

proc read_constraints {} {
  if {$::clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  if {[catch {read_sdc $::sdc} message]} {
    error "read_sdc: $message"
  }
  if {$::clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}

proc record_slack {} {
  foreach {side delay} {setup max hold min} {
    dict set ::result ${side}_wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    dict set ::result ${side}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  }
}

# LIBERTY VIEWS
# The top's own layout and extraction from its sign-off run, timed with the
# partitions' Liberty views and with the cells' libraries of the flat
# sessions, so that only the partitions differ from flat timing. The kit's
# clock gates keep a when condition on their clock arc, which the sign-off
# command's copies drop, so in shift this session and flat timing both
# differ from the top's own sign-off run.
if {$step eq "views"} {
  set top $::env(TME_FLAT_TOP)
  set role [dict get {SS slow FF fast} $corner]
  set views [lmap level {tme_bank tme_arbiter} {string cat $::env(TME_FLAT_FLOW) /$level/views/${level}_$role.lib}]
  dict set result views $views
  dict set result layouts [dict create tme_top $top]
  require [concat [liberty_files $corner] $views [list $sdc $top/layout/final.odb $top/parasitics/$corner.spef]]

  suppress_msg 1212
  foreach file [concat [timing_liberty_files $corner $out/liberty] $views] {
    read_liberty $file
  }
  read_db $top/layout/final.odb
  read_spef $top/parasitics/$corner.spef
  if {[catch read_constraints message]} {
    stop $message
  }
  check_annotation
  record_slack

  set groups [partition_groups $instances]
  set leaves {}
  dict for {key pins} $groups {
    foreach pin $pins {
      dict set leaves $key [get_full_name $pin] [string range [get_full_name $pin] [string length [lindex $key 0]/] end]
    }
  }
  set paths [group_paths $groups $leaves]
  write_groups $out/groups.tsv $paths
  report_groups $report $paths
  dict set result status ok
  dict set result message "pin groups timed"
  save
  puts [format "views %s %s: setup %s ps, hold %s ps, %d pin groups timed" $mode $corner \
    [ps [dict get $result setup_wns]] [ps [dict get $result hold_wns]] [dict size $groups]]
  exit 0
}

# INPUTS
set layouts [dict create tme_top $::env(TME_FLAT_TOP) tme_bank $::env(TME_FLAT_BANK) tme_arbiter $::env(TME_FLAT_ARBITER)]
dict set result layouts $layouts
set inputs [concat [liberty_files $corner] [list $sram_lib $sdc]]
dict for {level folder} $layouts {
  lappend inputs $folder/layout/final.v $folder/parasitics/$corner.spef
}
require $inputs

# LIBRARIES
# The cells come first so that the session's units are ps and fF.
suppress_msg 1212
foreach file [timing_liberty_files $corner $out/liberty] {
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
# Every pin or instance that a constraint names must be a port or a leaf, so
# that it means the same flat as in the top's own run. The objects are
# checked as the commands are called, because OpenSTA maps a hierarchical pin
# in an exception to a leaf pin and the constraints written back would hide
# one. Queries that the SDC makes for its own use are not constraints.
set named 0
set hierarchical {}
proc named_objects {arguments} {
  foreach argument $arguments {
    if {[catch {llength $argument}]} continue
    foreach word $argument {
      if {![regexp {^_[0-9a-f]+_p_(Pin|Instance|Net)$} $word -> type]} continue
      incr ::named
      set name [get_full_name $word]
      if {$type eq "Net"} {
        lappend ::hierarchical "net $name"
      } elseif {[get_property $word is_hierarchical]} {
        lappend ::hierarchical "[dict get {Pin pin Instance instance} $type] $name"
      }
    }
  }
}
set constraint_commands [concat [info commands ::set_*] [info commands ::create_*] [info commands ::group_path]]
foreach command $constraint_commands {
  rename $command ::flat_[namespace tail $command]
  proc $command {args} [string map [list COMMAND [namespace tail $command]] {
    named_objects $args
    uplevel 1 ::flat_COMMAND $args
  }]
}
sta::redirect_string_begin
set failed [catch {read_constraints} message]
set sdc_log [sta::redirect_string_end]
foreach command $constraint_commands {
  rename $command {}
  rename ::flat_[namespace tail $command] $command
}
puts $sdc_log
if {$failed} {
  stop $message
}
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|matches nothing|no .* match}]
if {[llength $unmatched]} {
  stop "the SDC names objects missing from the flat netlist: [lindex $unmatched 0]"
}
write_sdc -no_timestamp $out/applied.sdc
dict set result sdc_objects $named
if {[llength $hierarchical]} {
  stop "the SDC names [llength $hierarchical] objects that are not ports or leaf pins: [lrange $hierarchical 0 4]"
}

check_annotation
record_slack

# SCAN ENABLE
# In shift, the settling of scan_en at every SE pin of the flat design, for
# the scan enable summary.
if {$mode eq "shift"} {
  source $::env(TME_ROOT)/scripts/scan_enable.tcl
  set folder [file dirname $out]/scan_enable_flat
  file mkdir $folder
  set channel [open $folder/${corner}_result.tcl w]
  puts $channel [scan_enable_measure $folder/${corner}_pins.tsv [scan_enable_pins]]
  close $channel
}

# PIN GROUPS
# A hierarchical pin has no timing node, so each partition pin is read at the
# leaf pins beside it inside the partition: the loads of an input, the driver
# of an output. A path's arrival there includes the whole wire in the top for
# an input, and the driver's delay into its whole load for an output.
proc beside {pin instance direction} {
  set near {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
    if {($direction eq "in" && [$other is_load]) || ($direction eq "out" && [$other is_driver])} {
      lappend near $other
    }
  }
  $pins finish
  return $near
}

# Latest and earliest arrival in ps of data launched by clk, over the paths
# that the constraints time, and the other clocks seen. At an output only
# data launched by a register counts. The path from scan_en through the
# chain end gates to scan_out starts at the top's port, whose data carries
# no clock pin in its tag, and its budget is the top's.
proc data_arrivals {pins {registers_only 0}} {
  set late none
  set early none
  set others {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*(clock *" [$path tag]]} continue
            if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^] } [$path tag] -> clock]} continue
            if {abs([$path slack]) > 1e-6} continue
            if {$registers_only && [string match "* crpr_pin null*" [$path tag]]} continue
            if {$clock ne "clk"} {
              lappend others $clock
              continue
            }
            set time [sta::time_sta_ui [$path arrival]]
            if {$side eq "max" && ($late eq "none" || $time > $late)} {
              set late $time
            }
            if {$side eq "min" && ($early eq "none" || $time < $early)} {
              set early $time
            }
          }
          $paths finish
        }
      }
    }
  }
  return [list $late $early [lsort -unique $others]]
}

# Mean arrival of clk at each level's registers, midway between early and
# late, in ps. The SRAMs are macros and no sinks of the banks' trees.
set means [dict create top {} u_bank0 {} u_bank1 {} u_bank2 {} u_bank3 {} u_arbiter {}]
if {$clocks eq "propagated"} {
  if {[namespace which ::clock_arrival::latencies] eq ""} {
    stop "$sdc does not load the clock arrival helper that the port budgets use"
  }
  set latencies [::clock_arrival::latencies fakeram_256x128]
  if {![dict exists $latencies clk]} {
    stop "clk reaches no register"
  }
  dict for {pin corners} [dict get $latencies clk] {
    set level top
    regexp {^(u_bank[0-3]|u_arbiter)/} [get_full_name $pin] -> level
    dict lappend means $level [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  dict for {level values} $means {
    if {![llength $values]} {
      stop "clk reaches no register of $level"
    }
    dict set means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
} else {
  set means {}
}

# REFERENCE EDGES
# A port delay with a reference register counts from that register's late
# arrival on a max path and from its early arrival on a min path, with no
# common-path credit between the reference and the register at the other
# end; the partitions' own sign-off reports show it. So that the budgets
# are counted from the same edges, the session also gives, for each level,
# the mean of its registers' late and of their early arrivals; for each
# partition, the late and early arrival at its clk pin (at the leaf loads
# beside it), whose difference is the part of the derated spread that the
# partition's own run does not see; and for each pair of levels, the late
# less early arrival at the last clock pin that the paths to their
# registers share, which the timer credits to a path between them.
set edges [dict create]
set clk_pins [dict create]
set credits [dict create]
if {$clocks eq "propagated"} {
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "fakeram_256x128"} continue
    set times [clk_edges $pin]
    if {![llength $times]} continue
    set level top
    regexp {^(u_bank[0-3]|u_arbiter)/} [get_full_name $pin] -> level
    dict lappend registers $level [list $pin {*}$times]
  }
  foreach level [dict keys $means] {
    if {![dict exists $registers $level]} {
      stop "clk reaches no register of $level with a late and an early arrival"
    }
    set entries [dict get $registers $level]
    set late [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set early [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    dict set edges $level [list $late $early]
    # The register nearest the late mean stands for the level's paths.
    set nearest [lindex [lsort -real -index 0 [lmap entry $entries {
      list [expr {abs([lindex $entry 1] - $late)}] [lindex $entry 0]
    }]] 0 1]
    set path [sta::vertex_worst_arrival_path [lindex [$nearest vertices] 0] max]
    dict set clock_paths $level [lreverse [lmap step [$path pins] {get_full_name $step}]]
  }
  foreach instance $instances {
    set near [beside [get_pins $instance/clk] $instance in]
    set times {}
    foreach leaf $near {
      set leaf_times [clk_edges $leaf rise]
      if {![llength $leaf_times]} continue
      if {![llength $times]} {
        set times $leaf_times
      } else {
        set times [list [expr {max([lindex $times 0], [lindex $leaf_times 0])}] \
          [expr {min([lindex $times 1], [lindex $leaf_times 1])}]]
      }
    }
    if {![llength $times]} {
      stop "clk has no late and early arrival at the loads of $instance/clk"
    }
    dict set clk_pins $instance $times
  }
  set levels [dict keys $means]
  foreach first $levels {
    foreach second $levels {
      if {$first eq $second} continue
      set common ""
      foreach one [dict get $clock_paths $first] other [dict get $clock_paths $second] {
        if {$one ne $other} break
        set common $one
      }
      set credit 0.0
      if {$common ne ""} {
        set times [clk_edges [sta::find_pin $common] rise]
        if {![llength $times]} {
          set times [clk_edges [sta::find_pin $common] fall]
        }
        if {![llength $times]} {
          stop "clk has no late and early arrival at $common, which the paths to $first and $second share"
        }
        set credit [expr {[lindex $times 0] - [lindex $times 1]}]
      }
      dict set credits $first $second [list $credit $common]
    }
  }
}

# Reading a pin's slack has the timer find the required times there, which
# tell the paths that the constraints time from the rest.
set groups [partition_groups $instances]
set leaves {}
set arrivals {}
set other_clocks {}
dict for {key pins} $groups {
  lassign $key instance group direction
  foreach pin $pins {
    set name [get_full_name $pin]
    set near [beside $pin $instance $direction]
    if {![llength $near]} {
      stop "$name has no leaf pin beside it inside $instance"
    }
    foreach leaf $near {
      dict set leaves $key [get_full_name $leaf] [string range $name [string length $instance/] end]
      get_property $leaf slack_max
      get_property $leaf slack_min
    }
    lassign [data_arrivals $near [expr {$direction eq "out"}]] late early others
    dict set arrivals $name [list $late $early]
    if {[llength $others]} {
      dict lappend other_clocks [join $others] $name
    }
  }
}
write_pins $out/pins.tsv $groups $arrivals $means $edges $clk_pins $credits
set paths [group_paths $groups $leaves]
write_groups $out/groups.tsv $paths
dict set result means $means
dict set result other_clocks $other_clocks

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
puts $file "mean clk arrival at each level's registers (ps): [join [lmap {level mean} $means {string cat $level " " [ps $mean]}] {, }]"
dict for {others names} $other_clocks {
  puts $file "[llength $names] partition pins also see data of $others, not counted in their arrivals: [lrange $names 0 4]"
}
puts $file ""
close $file
report_groups $report $paths
set worst_groups {}
dict for {key sides} $paths {
  dict for {side figures} $sides {
    set slack [lindex $figures 0]
    if {$slack ne "none" && (![dict exists $worst_groups $side] || $slack < [lindex [dict get $worst_groups $side] 0])} {
      dict set worst_groups $side [list $slack $key]
    }
  }
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
dict for {side worst} $worst_groups {
  report_checks -through [dict get $groups [lindex $worst 1]] -path_delay [dict get {setup max hold min} $side] \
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
