# Clock tree stage

source [file join [file dirname [info script]] .. lib stage.tcl]

# Load the placement
read_views $slow_corner
read_stage place
apply_tech
read_mode_constraints $main_mode
estimate_parasitics -placement

# Build the level's clock tree
source [file join $level_dir clock.tcl]

# Read the constraints again behind the tree
# Port budgets then count from the tree's mean arrival.
set clock_tree_built 1
read_mode_constraints $main_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
repair_timing -hold
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}

# Check and report
estimate_parasitics -placement
check_constraints cts
check_macros
check_supplies
report_cell_counts cts
tee -file [file join $report_dir cts.clock.rpt] -quiet {report_clock_latency}
report_stage_timing cts
save_stage cts
