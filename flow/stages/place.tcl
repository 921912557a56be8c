# Placement stage

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join $flow_root flow lib scan.tcl]

# Load the floorplan
read_views $slow_corner
read_stage floorplan
apply_tech
read_mode_constraints $main_mode

# Allow for the skew of the tree to come where the level gives a setup uncertainty before it
if {[info exists place_setup_uncertainty]} {
  set_clock_uncertainty -setup $place_setup_uncertainty [all_clocks]
}
check_macros
check_supplies

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
set port_buffer_cell BUFx4_ASAP7_75t_R
stitch_scan_chains [file join $build_dir scan_chains.txt]

# Place the chain nets again
global_placement -incremental -timing_driven -density $place_density

# Buffer the input ports
# The port buffer skips inputs under case analysis, so the scan enable gets its own.
buffer_ports -inputs
insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $scan_enable_port]] \
  -buffer_name ${scan_enable_port}_port -net_name ${scan_enable_port}_buffered

# Buffer the output ports where the level asks for it
# The top's word outputs come straight from partition pins. Setup repair takes out buffers that a
# long wire got earlier, so each output keeps a buffer of its own that repair leaves in place.
if {[info exists buffer_output_ports] && $buffer_output_ports} {
  buffer_ports -outputs -buffer_cell $port_buffer_cell
  set kept 0
  foreach bterm [[design_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || ![[[lindex $drivers 0] getMaster] isCoreAutoPlaceable]} {
      stage_fail "output port [$bterm getName] has no port buffer"
    }
    [lindex $drivers 0] setDoNotTouch 1
    incr kept
  }
  puts "== output port buffers kept: $kept"
}

# Repair slew, load and fanout
# The functional constraints hold the scan enable at 0, which leaves its nets without slew, so its case
# analysis is lifted for design repair: sign-off judges the enable's slew in both modes. Its port
# net gets a buffer tree only with -case_ports.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -case_ports
set_case_analysis 0 [get_ports $scan_enable_port]
report_scan_enable_tree

# Repair setup where the level asks for it
# The top's long spine and request wires are still unbuffered for timing after repair_design.
if {[info exists place_repair_setup] && $place_repair_setup} {
  repair_timing -setup
}

# Legalize, and repair once more where the level repairs setup
# Legalizing moves some of the repair buffers far from where repair put them.
detailed_placement
if {[info exists place_repair_setup] && $place_repair_setup} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
  repair_timing -setup
  detailed_placement
}
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}

# Check and report
estimate_parasitics -placement
check_constraints place
check_macros
check_supplies
report_cell_counts place
set wns [report_stage_timing place]
if {$wns < $place_setup_target} {
  puts "WARNING: setup WNS $wns is below the placement target of $place_setup_target"
}

# Save the database and netlist
save_stage place
write_verilog -remove_cells [list $tap_master] [file join $build_dir place.v]
