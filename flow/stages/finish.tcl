# Finishing stage

source [file join [file dirname [info script]] .. lib stage.tcl]

# The level's ECO, fill, extraction and GDS follow routing, which is not written yet.
stage_fail "the finishing stage of $level is not written yet; the flow ends at the clock tree"
