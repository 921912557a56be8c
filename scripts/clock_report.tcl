# Clock insertion and skew

# Rising arrival at a clock pin in one corner, midway between early and late
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Print insertion, skew and SRAM lead at every corner of the session
proc report_clock_tree {stage} {
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[design_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach corner $::view_corners {
    set arrivals {}
    foreach pin $registers {
      set arrival [clock_pin_arrival $pin $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set spread [expr {[lindex $arrivals [expr {int(0.99 * ($count - 1))}]] \
      - [lindex $arrivals [expr {int(0.01 * ($count - 1))}]]}]
    puts [format "CLOCK %s %s registers %d insertion min %.1f mean %.1f max %.1f skew %.1f skew_98pct %.1f" \
      $stage $corner $count $earliest $mean $latest [expr {$latest - $earliest}] $spread]
    foreach pin $macros {
      set arrival [clock_pin_arrival $pin $corner]
      if {$arrival ne ""} {
        puts [format "CLOCK %s %s macro %s at %.1f lead %.1f" \
          $stage $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
      }
    }
  }
}

# Run alone on a saved stage
# The slow and fast corners are loaded, with extracted parasitics on the final database.
if {[info procs report_stage_timing] eq ""} {
  source [file join [file dirname [info script]] .. flow lib stage.tcl]
  set stage cts
  if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
  }
  read_views [list $slow_corner $fast_corner]
  read_stage $stage
  apply_tech
  read_clocked_constraints $main_mode
  set spef [file join $build_dir $stage.spef]
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {$stage in {grt}} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  report_clock_tree $stage
}
