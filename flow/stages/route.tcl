# Routing stage

source [file join [file dirname [info script]] .. lib stage.tcl]

# Global and detailed routing of the clock tree database are not written yet.
stage_fail "the routing stage of $level is not written yet; the flow ends at the clock tree"
