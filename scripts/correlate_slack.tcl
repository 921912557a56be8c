# Estimated against extracted setup slack

source [file join [file dirname [info script]] .. flow lib stage.tcl]

set stage route
if {[info exists ::env(CORRELATION_STAGE)]} {
  set stage $::env(CORRELATION_STAGE)
}
set endpoint_count 500
set limit_ps 25

# Worst setup slack of every endpoint, in ps
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Differences at the worst extracted endpoints
proc compare_slacks {name estimated extracted endpoints} {
  set differences {}
  set total 0.0
  foreach endpoint $endpoints {
    if {![dict exists $estimated $endpoint]} {
      stage_fail "endpoint $endpoint has no estimated slack"
    }
    set difference [expr {[dict get $estimated $endpoint] - [dict get $extracted $endpoint]}]
    set total [expr {$total + $difference}]
    lappend differences [expr {abs($difference)}]
  }
  set differences [lsort -real $differences]
  set count [llength $differences]
  set p90 [lindex $differences [expr {int(ceil(0.9 * $count)) - 1}]]
  puts [format "CORRELATION %s %s endpoints %d mean %.1f p90 %.1f max %.1f" \
    $::stage $name $count [expr {$total / $count}] $p90 [lindex $differences end]]
  return $p90
}

# Load the routed design at the slow corner
read_views $slow_corner
read_stage $stage
apply_tech
read_guides [file join $build_dir grt.guide]
read_clocked_constraints $main_mode

# Estimate from the placement and from the global routes
stage_note "estimating from the placement"
estimate_parasitics -placement
set placed [endpoint_slacks]
stage_note "estimating from the global routes"
estimate_parasitics -global_routing
set routed [endpoint_slacks]
stage_note "[dict size $routed] setup endpoints"

# Extract with the kit's rules
stage_note "extracting"
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set extracted [endpoint_slacks]

# Worst extracted endpoints
set worst [lrange [lsort -real -stride 2 -index 1 $extracted] 0 [expr {2 * $endpoint_count - 1}]]
set endpoints [dict keys $worst]
puts [format "CORRELATION %s extracted worst %.1f at %s, %d-th worst %.1f" $stage \
  [lindex $worst 1] [lindex $worst 0] [llength $endpoints] [lindex $worst end]]

compare_slacks placement $placed $extracted $endpoints
set p90 [compare_slacks global_routing $routed $extracted $endpoints]

# Judge the global-route estimate
if {$p90 > $limit_ps} {
  puts [format "CORRELATION FAIL: 90th percentile %.1f ps over %d ps" $p90 $limit_ps]
  exit 1
}
puts [format "CORRELATION PASS: 90th percentile %.1f ps within %d ps" $p90 $limit_ps]
