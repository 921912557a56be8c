# Partition ECO

# Pad hold in scan shift
# The flow repairs timing with the functional constraints, in which scan_en is held at 0, so the paths
# from the shift enable to the scan flops get no hold repair before this point. The routed partition
# missed hold in shift by 10 ps at one SE pin beside the enable's port buffer. Time the routed design
# with the shift constraints, put a buffer in front of each pin that misses, and route the touched
# nets again. A general hold repair here padded about 250 pins that already met hold.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
read_sdc [file join $flow_root constraints $level.shift.sdc]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing

# Slack is in ps, as the constraints are
set hold_pad_cell BUFx2_ASAP7_75t_R
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set pin_name [get_full_name $pin]
  for {set round 0} {$round < 3} {incr round} {
    set slack [get_property $pin slack_min]
    if {$slack >= 2.0} {
      break
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $hold_pad_cell \
      -buffer_name eco_hold_pad_$padded -net_name eco_hold_net_$padded
    incr padded
    extract_parasitics -for_timing
  }
  stage_note "shift hold at $pin_name after padding: [get_property $pin slack_min]"
}
stage_note "shift hold pads inserted: $padded"

# Return to the functional constraints
read_sdc [file join $flow_root constraints $level.$main_mode.sdc]
set_propagated_clock [all_clocks]

# Legalize and route the touched nets
# The guides go to a file of their own, so that the global-route stage's guides stay as it wrote them.
detailed_placement
global_route -end_incremental -guide_file [file join $build_dir eco.guide]
detailed_route -output_drc [file join $report_dir eco.drc.rpt] -verbose 1
stage_note "wiring faults after the ECO: [check_wiring]"
