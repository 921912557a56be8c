# Detailed routing stage

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join $flow_root scripts clock_report.tcl]

# Load the global routes at both corners
read_views [list $slow_corner $fast_corner]
read_stage grt
apply_tech
read_guides [file join $build_dir grt.guide]
read_clocked_constraints $main_mode

# Route in detail and cure antennas
set drc_report [file join $report_dir route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set antennas [check_antennas -report_file [file join $report_dir route.antenna.rpt]]
stage_note "antenna violations after detailed routing: $antennas"

# Count what the router left
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [file_text $drc_report]]
}
stage_note "router violations: $markers"
set opens [check_wiring]
stage_note "wiring faults: $opens"
stage_note "hold buffers: [hold_buffer_count]"

# Save before extraction, which drops the router's patches
save_stage route

# Time on extracted parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
check_constraints route
report_clock_tree route
report_stage_timing route
