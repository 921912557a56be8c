# Estimated against extracted setup slack

source [file join [file dirname [info script]] .. flow lib stage.tcl]

set stage route
if {[info exists ::env(CORRELATION_STAGE)]} {
  set stage $::env(CORRELATION_STAGE)
}
set endpoint_count 500
set limit_ps 25
set listed_count 10

# Worst setup path of every endpoint: slack, data arrival and capture clock arrival, in ps
proc endpoint_timing {} {
  set timing [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set capture 0.0
    set clock_pin [get_property $path endpoint_clock_pin]
    if {[llength [get_pins -quiet $clock_pin]] > 0} {
      set capture [get_property $clock_pin arrival_max_rise]
    }
    dict set timing [get_full_name [get_property $path endpoint]] \
      [list [get_property $path slack] [get_property $path arrival] $capture]
  }
  return $timing
}

proc slack_of {timing endpoint} {
  return [lindex [dict get $timing $endpoint] 0]
}

# Differences at the worst extracted endpoints
proc compare_slacks {name estimated extracted endpoints} {
  set differences {}
  set total 0.0
  set data_total 0.0
  set clock_total 0.0
  foreach endpoint $endpoints {
    if {![dict exists $estimated $endpoint]} {
      stage_fail "endpoint $endpoint has no estimated slack"
    }
    lassign [dict get $estimated $endpoint] slack arrival capture
    lassign [dict get $extracted $endpoint] extracted_slack extracted_arrival extracted_capture
    set difference [expr {$slack - $extracted_slack}]
    set total [expr {$total + $difference}]
    set data_total [expr {$data_total + $arrival - $extracted_arrival}]
    set clock_total [expr {$clock_total + $capture - $extracted_capture}]
    lappend differences [expr {abs($difference)}]
  }
  set differences [lsort -real $differences]
  set count [llength $differences]
  set p90 [lindex $differences [expr {int(ceil(0.9 * $count)) - 1}]]
  puts [format "CORRELATION %s %s endpoints %d mean %.1f p90 %.1f max %.1f, arrival %+.1f capture clock %+.1f" \
    $::stage $name $count [expr {$total / $count}] $p90 [lindex $differences end] \
    [expr {$data_total / $count}] [expr {$clock_total / $count}]]
  return $p90
}

# Routed length and largest fanout of the nets on an endpoint's worst data path
proc path_wires {endpoint} {
  set block [design_block]
  set object [get_pins -quiet $endpoint]
  if {[llength $object] == 0} {
    set object [get_ports $endpoint]
  }
  set path [lindex [find_timing_paths -path_delay max -to $object] 0]
  set length 0.0
  set fanout 0
  set nets {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net] == 0 || [get_full_name $net] in $nets} {
      continue
    }
    lappend nets [get_full_name $net]
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
      set length [expr {$length + [[$db_net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    }
    set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter direction==input]])}]
  }
  return [list [get_full_name [get_property $path startpoint]] $length $fanout]
}

# Load the routed design at the slow corner
# The global routes are read from the database. The guide file no longer matches it once the
# finishing stage's ECO has routed its buffers again.
read_views $slow_corner
read_stage $stage
apply_tech
read_clocked_constraints $main_mode

# Extract, then measure the global routes for the fit, and stop
# Extraction comes first, because it takes the via resistance from the values that the measurement
# replaces. With 1 fF/um and 1 kohm/um on one layer and nothing elsewhere, the estimate of each net
# gives the global-route length that it prices on that layer. With 1 kohm on one cut alone, it gives
# the net's via count there.
if {[info exists ::env(CORRELATION_BASIS)]} {
  set basis_dir $::env(CORRELATION_BASIS)
  file mkdir $basis_dir
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  write_spef [file join $basis_dir extracted.spef]
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set cuts {V1 V2 V3 V4 V5 V6}
  foreach name [concat $layers $cuts] {
    foreach layer $layers {
      set value [expr {$layer eq $name ? 1.0 : 0.0}]
      set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach cut $cuts {
      set_layer_rc -via $cut -resistance [expr {$cut eq $name ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file [file join $basis_dir $name.spef]
    stage_note "measured $name"
  }
  stage_note "wrote the extraction and the global routes of $stage into $basis_dir"
  exit 0
}

# Estimate from the placement and from the global routes
# Both keep the propagated clock, so the clock nets are estimated like the data nets.
stage_note "estimating from the placement"
estimate_parasitics -placement
set placed [endpoint_timing]
stage_note "estimating from the global routes"
estimate_parasitics -global_routing
set routed [endpoint_timing]
stage_note "[dict size $routed] setup endpoints"

# Extract with the kit's rules
stage_note "extracting"
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set extracted [endpoint_timing]

# Worst extracted endpoints
set slacks [dict create]
dict for {endpoint timing} $extracted {
  dict set slacks $endpoint [lindex $timing 0]
}
set worst [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $endpoint_count - 1}]]
set endpoints [dict keys $worst]
puts [format "CORRELATION %s extracted worst %.1f at %s, %d-th worst %.1f" $stage \
  [lindex $worst 1] [lindex $worst 0] [llength $endpoints] [lindex $worst end]]

compare_slacks placement $placed $extracted $endpoints
set p90 [compare_slacks global_routing $routed $extracted $endpoints]

# List the endpoints where the routed estimate is furthest off
set listed [lrange [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap endpoint $endpoints {
  list $endpoint [expr {abs([slack_of $routed $endpoint] - [slack_of $extracted $endpoint])}]
}]]] 0 [expr {2 * $listed_count - 1}]]
puts "CORRELATION furthest: endpoint, startpoint, slack, arrival and capture clock (estimated/extracted, ps), wire um, fanout"
foreach {endpoint difference} $listed {
  lassign [dict get $routed $endpoint] slack arrival capture
  lassign [dict get $extracted $endpoint] extracted_slack extracted_arrival extracted_capture
  lassign [path_wires $endpoint] startpoint length fanout
  puts [format "CORRELATION %s %s %.1f/%.1f %.1f/%.1f %.1f/%.1f %.0f %d" $endpoint $startpoint \
    $slack $extracted_slack $arrival $extracted_arrival $capture $extracted_capture $length $fanout]
}

# Judge the global-route estimate
if {$p90 > $limit_ps} {
  puts [format "CORRELATION FAIL: 90th percentile %.1f ps over %d ps" $p90 $limit_ps]
  exit 1
}
puts [format "CORRELATION PASS: 90th percentile %.1f ps within %d ps" $p90 $limit_ps]
