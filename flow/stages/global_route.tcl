# Global routing stage

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join $flow_root scripts clock_report.tcl]

# Load the clock tree at both corners
read_views [list $slow_corner $fast_corner]
read_stage cts
apply_tech
read_clocked_constraints $main_mode

# Route globally
# A quarter of each layer is kept back for the detailed router, as in the kit's own set-up, unless
# the level sets its own shares: one for all layers, or pairs of a layer range and its share.
if {![info exists grt_layer_adjustment]} {
  set grt_layer_adjustment 0.25
}
if {[llength $grt_layer_adjustment] == 1} {
  set grt_layer_adjustment [list M2-$top_signal_layer $grt_layer_adjustment]
}
foreach {layers share} $grt_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
# The router writes its congestion report only where routing overflows, so an older one is removed.
set guides [file join $build_dir grt.guide]
set congestion_report [file join $report_dir grt.congestion.rpt]
file delete -force $congestion_report
global_route -guide_file $guides -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_timing grt_unrepaired

# Repair on the routed estimate
# The margins cover what detailed routing and extraction can still cost. The scan enable's case
# analysis is lifted for design repair, as at placement. A level whose clock the
# estimate misjudges keeps the hold repair of its clock tree stage.
set setup_margin 5
set hold_margin 5
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
if {![info exists grt_repair_hold] || $grt_repair_hold} {
  repair_hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -guide_file $guides -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
  set handle [open $congestion_report w]
  puts $handle "# no overflow: global routing wrote no congested gcell edge"
  close $handle
}
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}

# Check antennas on the global routes
set antennas [check_antennas -report_file [file join $report_dir grt.antenna.rpt]]
stage_note "antenna violations after global routing: $antennas"

# Check and report
estimate_parasitics -global_routing
check_constraints grt
check_macros
check_supplies
report_cell_counts grt
stage_note "hold buffers: [hold_buffer_count]"
report_clock_tree grt
report_stage_timing grt
save_stage grt
