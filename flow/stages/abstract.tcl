# Abstract stage

source [file join [file dirname [info script]] .. lib stage.tcl]

# Take one corner a session
# With several corners loaded, every view gets the slow clock-to-output and hides hold at the top.
if {![info exists ::env(CORNER)]} {
  stage_fail "set CORNER to one of $abstract_corners"
}
set view_corner $::env(CORNER)
set abstract_stage place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set abstract_stage $::env(ABSTRACT_STAGE)
}
set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

# Load the layout
read_views $view_corner
read_stage $abstract_stage
apply_tech

# Read constraints without a driving cell
# A driving cell on the clock port would be counted into every arc of the view, and the
# constraints leave it out when timing_view is set.
set timing_view 1
if {$abstract_stage in {floorplan place}} {
  read_mode_constraints $main_mode
  estimate_parasitics -placement
} else {
  read_clocked_constraints $main_mode
  set spef [file join $build_dir $abstract_stage.spef]
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {$abstract_stage eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Give the scan enable its checks
# The functional constraints hold the enable at 0, which leaves its pin without a setup or hold
# check in the view, so the level above could not time it in shift mode.
unset_case_analysis [get_ports $scan_enable_port]

# Write the timing view of this corner
set name [string tolower $view_corner]
write_timing_model -library_name ${level}_$name -cell_name $level \
  [file join $abstract_dir ${level}_$name.lib]

# Write the LEF once, from the slow corner's session
if {$view_corner eq $slow_corner} {
  set lef [file join $abstract_dir $level.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # Cut the obstructions to a die that is not a rectangle
  # The writer covers the die's bounding box on every layer, which would also block a notch that is
  # kept for a neighbour. Each box is replaced by the die's rows of rectangles, one per band of y.
  set block [design_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] > 4} {
    set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set rects {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      set middle [expr {($low + $high) / 2.0}]
      set crossings {}
      foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
        lassign $start x1 y1
        lassign $end x2 y2
        if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
          lappend crossings $x1
        }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend rects [format "RECT  %g %g %g %g ;" [expr {$left / double($dbu)}] [expr {$low / double($dbu)}] \
          [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
      }
    }
    set box [$block getDieArea]
    set full [format "RECT  %g %g %g %g ;" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set text [file_text $lef]
    set cut 0
    set lines {}
    foreach line [split $text \n] {
      if {[string trim $line] eq $full} {
        regexp {^\s*} $line indent
        foreach rect $rects {
          lappend lines "$indent$rect"
        }
        incr cut
      } else {
        lappend lines $line
      }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    stage_note "cut $cut obstructions to [llength $rects] rectangles of the die"
  }
}
stage_note "wrote the $view_corner abstract of $abstract_stage"
