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

# Repair on the extracted routes where the level asks for it
# Routing moves the skew between gated branches of a large tree by tens of picoseconds, which no
# margin before it covers, and the top's long bus wires come out slower than their estimate. The
# other cells are locked, so that only the new buffers and the cells that repair resized are
# placed, and only their nets are routed again. The constraints are read again on the extracted
# routes, so that the port budgets count from the extracted clock arrivals, as in sign-off. A
# level can repair hold from its inputs with their minimum delay lowered by an allowance.
foreach kind {setup hold} {
  if {![info exists route_repair_$kind]} {
    set route_repair_$kind 0
  }
}
if {$route_repair_setup || $route_repair_hold} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  read_clocked_constraints $main_mode
  set masters [dict create]
  foreach inst [[design_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$route_repair_setup} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  if {$route_repair_hold} {
    repair_input_hold $route_hold_margin
  }

  set touched [dict create]
  set locked {}
  foreach inst [[design_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  stage_note "repair after routing touched [dict size $touched] nets"
  detailed_route -output_drc $drc_report -verbose 1
}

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
