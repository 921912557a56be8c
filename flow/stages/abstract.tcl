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

# Write the timing view of this corner
set name [string tolower $view_corner]
write_timing_model -library_name ${level}_$name -cell_name $level \
  [file join $abstract_dir ${level}_$name.lib]

# Write the LEF once, from the slow corner's session
if {$view_corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $level.lef]
}
stage_note "wrote the $view_corner abstract of $abstract_stage"
