# Floorplan stage

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join $flow_root flow lib scan.tcl]

# Load the synthesized netlist
read_views $slow_corner
read_netlist
read_mode_constraints $main_mode
keep_repairs_to_limits

# Build the floorplan, ports, taps and power grid
# Layer limits need the tracks, so the technology set-up follows the floorplan.
source [file join $level_dir floorplan.tcl]
apply_tech

# Swap the registers for scan flops
swap_scan_flops

# Check and save
check_macros
check_supplies
report_cell_counts floorplan
save_stage floorplan
