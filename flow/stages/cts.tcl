# Clock tree stage

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join $flow_root scripts clock_report.tcl]

# Load the placement at both corners
read_views [list $slow_corner $fast_corner]
read_stage place
apply_tech
read_mode_constraints $main_mode
estimate_parasitics -placement

# Build the level's clock tree
source [file join $level_dir clock.tcl]

# Read the constraints again behind the tree
read_clocked_constraints $main_mode
estimate_parasitics -placement
report_stage_timing cts_unrepaired
report_hold_groups cts_unrepaired

# Repair setup, then hold at both corners
# The setup margin covers what global routing costs over the placement estimate. Port buffers that the
# level names are slowed between the two.
set setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin
if {[info exists slow_input_ports]} {
  slow_port_buffers $slow_input_ports $slow_input_buffer $slow_input_reach
}
repair_hold -hold_margin $hold_margin

# Pad the scan enable behind its port buffer where the level asks for it
# These stages time the functional mode only, in which the enable is constant, so its hold in
# shift mode is met by a fixed delay at the root of its tree.
if {[info exists scan_enable_delay_buffers]} {
  set enable_net [[[design_block] findBTerm $scan_enable_port] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      set enable_net [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  for {set i 0} {$i < $scan_enable_delay_buffers} {incr i} {
    insert_buffer -buffer_cell $scan_enable_delay_cell -net [get_nets [$enable_net getName]] \
      -buffer_name ${scan_enable_port}_delay -net_name ${scan_enable_port}_delayed
  }
  stage_note "scan enable delayed by $scan_enable_delay_buffers buffers"
}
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
stage_note "hold buffers: [hold_buffer_count]"
report_clock_tree cts
report_stage_timing cts
save_stage cts
