# Stage set-up, saving and checks

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]

if {![info exists ::env(LEVEL)]} {
  puts "ERROR: set LEVEL to a level of the flow, a folder under flow with a setup.tcl"
  exit 1
}
set level $::env(LEVEL)
set level_dir [file join $flow_root flow $level]
set build_dir [file join $flow_root build $level]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Pin the thread count
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Read the router's own commands
source [file join $flow_root tools hooks.tcl]

# Read the kit's file lists and the level's settings
source [file join $flow_root flow lib libraries.tcl]
source [file join $level_dir setup.tcl]

proc stage_fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc stage_note {message} {
  puts "== $message"
}

proc design_block {} {
  return [ord::get_db_block]
}

proc master_area {master} {
  set dbu [[design_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Technology and libraries of one corner or more
# With several corners each library is read into its own, and commands without -corner see all of them.
# A macro takes its view of the corner from macro_corner_liberty(MACRO,CORNER) where a level gives one.
proc read_views {corners} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::level_macros {
    read_lef $::macro_lef($macro)
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach lib $::liberty_files($corner) {
      read_liberty {*}$option $lib
    }
    foreach macro $::level_macros {
      if {[info exists ::macro_corner_liberty($macro,$corner)]} {
        read_liberty {*}$option $::macro_corner_liberty($macro,$corner)
      } else {
        read_liberty {*}$option $::macro_liberty($macro)
      }
    }
  }
  set ::view_corners $corners
}

# Layer limits, barred cells and wire values, once the design is loaded
proc apply_tech {} {
  uplevel #0 [list source [file join $::flow_root flow lib tech.tcl]]
}

proc read_netlist {} {
  read_verilog [file join $::build_dir synth.v]
  link_design $::level
}

proc read_stage {stage} {
  read_db [file join $::build_dir $stage.odb]
}

# Constraints of one mode, with every warning fatal
# The fast libraries carry a few arcs that the slow ones lack (STA-1122). The timer reports them when it first
# builds its graph, which can fall inside read_sdc, and they say nothing about the constraints. A hardened
# block's view checks its scan enable, so the functional case analysis ties a pin with checks (STA-3793).
# That is intended where every tied pin is a block's scan enable.
proc read_mode_constraints {mode} {
  set sdc [file join $::flow_root constraints $::level.$mode.sdc]
  stage_note "reading $sdc"
  tee -variable ::sdc_messages [list read_sdc $sdc]
  set warnings {}
  foreach line [regexp -all -inline -line {^.*WARNING.*$} $::sdc_messages] {
    if {[string match {*STA-1122*} $line]} {
      continue
    }
    if {[regexp {STA-3793\].*unseen here: (.*)\.$} $line -> tied]} {
      set others [lsearch -all -inline -not [split [string map {", " ","} $tied] ,] "*/$::scan_enable_port"]
      if {[llength $others] == 0} {
        continue
      }
    }
    lappend warnings $line
  }
  if {[llength $warnings] > 0} {
    stage_fail "the constraints of mode $mode do not apply cleanly: [lindex $warnings 0]"
  }
}

# Constraints behind a built tree
# Port budgets then count from the tree's mean arrival.
proc read_clocked_constraints {mode} {
  set ::clock_tree_built 1
  read_mode_constraints $mode
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
  stage_note "saved $stage"
}

# Registers that launch data into a net
# The search goes back through logic cells, not through registers or hardened blocks.
proc feeding_registers {net {depth 6}} {
  set registers {}
  if {$depth == 0} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers $inst
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend registers {*}[feeding_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $registers
}

# Hold repair with the level's delay cells
# The kit's hold cells are barred for synthesis and every other repair, with the other cells of
# fractional drive, and are let in for hold repair alone where the level names them.
proc repair_hold {args} {
  if {[info exists ::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  repair_timing -hold {*}$args
  if {[info exists ::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

# Repair hold from the inputs with their allowances
# The minimum input delays are lowered by the level's allowance for the difference between sign-off's
# extraction and the flow's, and the scan inputs by their own where the level gives one. The
# constraints are read again afterwards.
proc repair_input_hold {margin} {
  if {[info exists ::input_hold_allowance]} {
    set reference [at_mean_arrival $::clock_port]
    set inputs [delete_from_list [all_inputs -no_clocks] [get_ports $::reset_port]]
    set_input_delay {*}$reference -min -$::input_hold_allowance $inputs
    if {[info exists ::scan_input_hold_allowance]} {
      set_input_delay {*}$reference -min -$::scan_input_hold_allowance [get_ports $::scan_in_port*]
    }
  }
  repair_hold -hold_margin $margin -hold_missed_only
  read_clocked_constraints $::main_mode
}

# Slow the port buffers of inputs that miss hold
# Each buffer of the given input ports that drives one pin within the reach, in um, becomes the given
# cell, which is slower and keeps the buffer at the port.
proc slow_port_buffers {ports cell reach} {
  set dbu [[design_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set slowed 0
  foreach port [get_ports $ports] {
    set net [[[design_block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set load [[$inst getFirstOutput] getNet]
      set box [$load getTermBBox]
      if {[llength [$load getITerms]] == 2 && [$box getDX] + [$box getDY] <= $reach * $dbu} {
        $inst swapMaster $master
        incr slowed
      }
    }
  }
  estimate_parasitics -placement
  stage_note "$slowed port buffers changed to $cell"
}

# Hold buffers that repair added
proc hold_buffer_count {} {
  set count 0
  foreach inst [[design_block] getInsts] {
    if {[string match {hold*} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Timing object of an endpoint as check_setup names it
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    return $pins
  }
  return [get_ports -quiet $name]
}

# Whether a set_max_delay bounds every path into an endpoint
proc bounded_by_max_delay {name} {
  set endpoint [endpoint_object $name]
  if {[llength $endpoint] == 0} {
    return 0
  }
  with_output_to_variable text {report_checks -to $endpoint -path_delay max -format full}
  return [regexp -line {^\s*\S+\s+\S+\s+max_delay\s*$} $text]
}

# Constraint coverage
# An asynchronous input is bounded by set_max_delay alone, which check_setup still lists as
# unconstrained, so such an endpoint is accepted once a path with that bound reaches it.
proc check_constraints {stage} {
  set report [file join $::report_dir $stage.check_setup.rpt]
  tee -file $report -quiet \
    {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set listing ""
  set bounded {}
  foreach line [split [file_text $report] \n] {
    if {[regexp {^Warning: } $line]} {
      set listing [expr {[string match {*unconstrained endpoint*} $line] ? "endpoints" : "other"}]
      if {$listing eq "other"} {
        stage_fail "check_setup: $line (see $report)"
      }
    } elseif {$listing eq "endpoints" && [string trim $line] ne ""} {
      set name [string trim $line]
      if {![bounded_by_max_delay $name]} {
        stage_fail "check_setup: endpoint $name is unconstrained (see $report)"
      }
      lappend bounded $name
    }
  }
  if {[llength $bounded] > 0} {
    stage_note "bounded by set_max_delay only: [join $bounded {, }]"
  }

  set report [file join $::report_dir $stage.unconstrained.rpt]
  tee -file $report -quiet {report_checks -unconstrained -path_delay max -group_path_count 5}
  if {[regexp {Path is unconstrained} [file_text $report]]} {
    stage_fail "unconstrained endpoints remain (see $report)"
  }
  stage_note "constraints cover every endpoint"
}

# Macro legality
proc check_macros {} {
  set block [design_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {$grid > 0 && ($x0 % $grid != 0 || $y0 % $grid != 0)} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[lsearch -exact $::macro_orients [$inst getOrient]] < 0} {
      puts "macro $name has orientation [$inst getOrient]"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$faults > 0} {
    stage_fail "$faults macro faults"
  }
  stage_note "[llength $boxes] macros legal"
}

# Supply connections
proc check_supplies {} {
  set block [design_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open_pins < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    stage_fail "$open_pins supply pins are not connected"
  }
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      stage_fail "supply net [$net getName] is not one grid: $message"
    }
  }
  stage_note "every supply pin reaches the grid"
}

proc worst_slack_to {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup and hold summary, and the worst paths
proc report_stage_timing {stage} {
  set report [file join $::report_dir $stage.timing.rpt]
  tee -file $report -quiet \
    {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}

  # Add the worst setup paths into macro pins
  set macro_inputs {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked]} {
          lappend macro_inputs {*}[get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  if {[llength $macro_inputs] > 0} {
    tee -file $report -append -quiet \
      [list report_checks -to $macro_inputs -path_delay max -group_path_count 5 -format end]
    puts [format "TIMING %s macro_inputs worst_setup %.1f" $stage [worst_slack_to $macro_inputs]]
  }
  set wns [worst_negative_slack -max]
  foreach corner $::view_corners {
    set option {}
    if {[llength $::view_corners] > 1} {
      set option [list -corner $corner]
    }
    puts [format "TIMING %s %s setup_wns %.1f setup_tns %.1f worst_setup %.1f worst_hold %.1f hold_tns %.1f" \
      $stage $corner [worst_negative_slack -max {*}$option] [total_negative_slack -max {*}$option] \
      [worst_slack -max {*}$option] [worst_slack -min {*}$option] [total_negative_slack -min {*}$option]]
  }
  stage_note "worst paths in $report"
  return $wns
}

# Cells, taps and macros over the core
proc core_utilization {} {
  set block [design_block]
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set used [expr {$used + [master_area $master]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  return [expr {100.0 * $used / $core_area}]
}

# Standard cells and taps over the rows
# A notched core or one that is mostly blocks reads better this way than over its bounding box.
proc row_utilization {} {
  set block [design_block]
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set used [expr {$used + [master_area $master]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  }
  return [expr {100.0 * $used / $row_area}]
}

proc report_cell_counts {stage} {
  set report [file join $::report_dir $stage.cells.rpt]
  tee -file $report {report_cell_usage}
  if {[info exists ::utilization_over_rows] && $::utilization_over_rows} {
    puts [format "UTILIZATION %s %.2f%% of the rows" $stage [row_utilization]]
  } else {
    puts [format "UTILIZATION %s %.2f%%" $stage [core_utilization]]
  }
}

# Failing hold endpoints by kind, at each corner
# An endpoint counts under ports when its worst path starts or ends at a port.
proc report_hold_groups {stage} {
  foreach corner $::view_corners {
    set counts [dict create ports 0 scan_links 0 macro 0 registers 0]
    set worst [dict create ports 0 scan_links 0 macro 0 registers 0]
    set option {}
    if {[llength $::view_corners] > 1} {
      set option [list -corner $corner]
    }
    foreach path [find_timing_paths -path_delay min {*}$option -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
        set kind ports
      } elseif {[llength [get_ports -quiet [get_full_name $end]]]} {
        set kind ports
      } elseif {[get_property $end lib_pin_name] eq "SI"} {
        set kind scan_links
      } elseif {[[[ord::get_db] findMaster [get_property [get_property $end instance] ref_name]] isBlock]} {
        set kind macro
      } else {
        set kind registers
      }
      dict incr counts $kind
      dict set worst $kind [expr {min([dict get $worst $kind], [get_property $path slack])}]
    }
    set line "HOLD $stage $corner"
    dict for {kind count} $counts {
      append line [format " %s %d (%.1f)" $kind $count [dict get $worst $kind]]
    }
    puts $line
  }
}
