set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(TME_LEVEL)
set build $::env(TME_BUILD)
set root $::env(TME_ROOT)
source $root/flow/$level/settings.tcl

# LIBRARIES
# The releases are the platform's own. The cell libraries are read before
# any macro view, so that the session's units are the cells' ps and fF and
# not the SRAM's ns and pF.
proc liberty_files {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $files
}

proc read_kit {corners} {
  source $::platform/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [liberty_files $kit_corner] {
      read_liberty {*}$option $file
    }
    foreach file [macro_views $corner] {
      read_liberty {*}$option $file
    }
  }
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file [macro_lefs] {
    read_lef $file
  }
}

# The SRAM has a typical view only, which serves every corner. A hardened
# partition has one view per corner.
proc macro_views {corner} {
  set views {}
  if {$::level eq "tme_bank"} {
    lappend views $::platform/lib/NLDM/fakeram_256x128.lib
  }
  if {$::level eq "tme_top"} {
    foreach partition {tme_bank tme_arbiter} {
      lappend views [file dirname $::build]/$partition/views/${partition}_$corner.lib
    }
  }
  return $views
}

proc macro_lefs {} {
  switch $::level {
    tme_bank { return [list $::platform/lef/fakeram_256x128.lef] }
    tme_top { return [list [file dirname $::build]/tme_bank/views/tme_bank.lef [file dirname $::build]/tme_arbiter/views/tme_arbiter.lef] }
  }
  return {}
}

# Scan flops stay free for sizing here, unlike in synthesis, because a port
# register must be sized up to drive its pin in time.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN*}

# Hold repair may use the kit's delay cells, which the list above bars with
# the other weak cells. One of them holds a path that needs several
# buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Once the tree is built, the port budgets follow its mean arrival, so the
# SDC is read with propagated clocks. The budgets count from the register
# nearest the mean arrival, and that register is picked when the SDC is
# read: read on no wires, it was another than the one that sign-off picks on
# the extraction, and the arbiter's stages met the outputs against a clock
# 15 ps later than sign-off's (res_handle[6], -0.4 ps at sign-off in the
# closing run). So the SDC is first read with ideal budgets, the wires are
# estimated on the placement, and the SDC is read again, as the tree stage
# does.
proc read_stage {odb {corners slow} {tree 0}} {
  flow_margins
  read_kit $corners
  read_db $odb
  source $::platform/setRC.tcl
  if {$tree} {
    set ::clock_tree_built 0
    read_sdc $::root/constraints/$::level/func.sdc
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
  }
  set ::clock_tree_built $tree
  read_sdc $::root/constraints/$::level/func.sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

# The partitions' SDCs take the output margin from here, so that only the
# flow's own repair works against it.
proc flow_margins {} {
  set ::flow_output_margin [expr {[info exists ::output_margin] ? $::output_margin : 0}]
}

# Setup and hold slack (ps) of each level at release 1.1's sign-off
# (release-1.1b), which each partition's sign-off must still reach, and the
# floors of the change and leakage stages: the figure and a guard of 1 ps.
set signoff_slack {tme_bank {3.2 5.0} tme_arbiter {17.3 11.2} tme_top {55.0 10.0}}
set slack_guard 1.0
proc signoff_floors {} {
  lassign [dict get $::signoff_slack $::level] setup_figure hold_figure
  return [list [expr {$setup_figure + $::slack_guard}] [expr {$hold_figure + $::slack_guard}]]
}

# Cells added since the grid was built join the supply nets here.
proc write_stage {name} {
  global_connect
  write_db $::build/$name.odb
}

# PINS
# Places the named ports in order along one die edge, spread evenly from
# first to last (um along the edge) and snapped to the layer's tracks.
set track_grid {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}

proc place_pin_row {names edge first last layer} {
  lassign [dict get $::track_grid $layer] offset pitch
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  if {$count > 1 && abs($step) < 2 * $pitch} {
    error "place_pin_row: $count pins on [expr {abs($last - $first)}] um of the $edge edge"
  }
  set size [expr {$edge in {west east} ? {0.24 0.024} : {0.024 0.24}}]
  set index 0
  foreach name $names {
    set along [expr {$offset + $pitch * round(($first + $index * $step - $offset) / $pitch)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / 1e3}] $along] }
      east  { set location [list [expr {[$die xMax] / 1e3}] $along] }
      south { set location [list $along [expr {[$die yMin] / 1e3}]] }
      north { set location [list $along [expr {[$die yMax] / 1e3}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
}

# FLOORPLAN SIZE
# Cell and macro area of the linked netlist in um2. Every DFFHQN becomes the
# SDFH of the same drive in the scan stage, so the difference is counted now.
proc measured_area {} {
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      set width [[[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt] getWidth]
      incr flops
    }
    set area [expr {$width * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area $flops]
}

# Core width and height in um, on the row and site grid, from the area that
# the cells will take after growth and taps (one site in every 25 um of row,
# about 0.5%).
proc core_size {cell_area macro_area} {
  set core_area [expr {($cell_area * (1 + $::growth + 0.005) + $macro_area) / $::utilization}]
  set height [expr {0.27 * round(sqrt($core_area / $::aspect) / 0.27)}]
  set width [expr {0.054 * round($core_area / $height / 0.054)}]
  return [list $width $height]
}

# HOLD REPAIR
# Hold is repaired in functional operation, then once more with test_mode
# high, where the tck registers run on clk and the ports and clk registers
# reach them on one clock as in shift and capture.
# Where the flat design's mean clock arrival comes before the level's own
# (::flow_input_lead, ps, set by the change stage at the top), every input
# is repaired as if it came that much earlier, since flat timing counts the
# top's inputs from the flat mean.
proc repair_hold {margin utilization {port_margin ""}} {
  if {$port_margin eq ""} {
    set port_margin $margin
  }
  set lead [expr {[info exists ::flow_input_lead] ? $::flow_input_lead : 0}]
  if {$lead > 0} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$lead}] -add_delay [all_inputs -no_clocks]
  }
  repair_hold_passes $margin $port_margin $utilization
  if {[llength [get_ports -quiet test_mode]]} {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 1 [get_ports test_mode]

    # As in the test modes' constraints, every input then counts from clk,
    # the tap ports too. OpenSTA cannot take back an input delay with a
    # reference pin, so these stay, and in functional operation they only
    # add clk to tck crossings, which carry no hold check.
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$lead}] -add_delay [all_inputs -no_clocks]
    repair_hold_passes $margin $port_margin $utilization
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Paths that cross a level's edge (its ports, and at the top the
# partitions' pins) keep port_margin, because flat timing reads them
# differently from the level's own run. Paths between the level's own
# registers and SRAMs take margin. The crossing paths are repaired first,
# those that start outside and then those that end outside, since an
# exception from and to the own cells together took 20 GB in the bank.
proc repair_hold_passes {margin port_margin utilization} {
  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  if {$port_margin > $margin} {
    set own [get_cells [lmap inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      expr {[$master isSequential] || [string match fakeram* [$master getName]] ? [string map {\\ {}} [$inst getName]] : [continue]}
    }]]
    foreach side {-from -to} {
      set_false_path -hold $side $own
      repair_timing -hold -hold_margin $port_margin -max_utilization $utilization
      unset_path_exceptions -hold $side $own
    }
  }
  repair_timing -hold -hold_margin $margin -max_utilization $utilization
  set_dont_use $delay_cells
}

# EXTRACTION
# The routed block is extracted from a copy of the database in a session of
# its own, because extract_parasitics rewrites every wire that it measures
# and drops the router's patches. The kept wires must stay exactly as the
# router left them, or the next detailed route finds them full of shorts.
# The stage's name heads the files that the extraction writes.
proc extract {{stage 5_3_eco}} {
  set copy $::build/${stage}_extract.odb
  set script $::build/${stage}_extract.tcl
  set log $::build/${stage}_extract.log
  set spef $::build/$stage.spef
  set out [open $script w]
  puts $out "read_db $copy"
  puts $out "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $out "write_spef $spef"
  close $out
  write_db $copy
  if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -no_init -no_splash -exit $script >& $log}]} {
    error "$stage: extraction failed, see $log"
  }
  file delete $copy
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
