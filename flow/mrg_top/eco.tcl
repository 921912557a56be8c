# Top ECO

# Mend slew on the extracted routes
# Sign-off found 392 ps of slew at SS, against the 320 ps limit, at the loads of one aligned-bus net
# of 198 um driven by a BUFx3, where the flow's own timing of the same parasitics reads 205 ps: its
# wire slew is the more pessimistic for long resistive nets. Slew is repaired once more on the
# extracted parasitics with 40% of each limit kept in hand. Unchanged cells are locked, so that only
# new and resized cells are placed, and only their nets are routed again.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set masters [dict create]
foreach inst [[design_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Lift the scan enable's case analysis for the repairs
# The functional constraints hold scan_en at 0, so the flow gives the enable's nets no slew, and
# sign-off judges them in both modes (349 ps on a BUFx2 that drove 190 um of enable wire in run p17).
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 40

# Pad hold at the input ports
# With both corners loaded, the flow reads hold from an input port at FF some 6 ps above a session
# of FF alone, and sign-off read the scan input of run p17 12 ps below the flow (-2.9 ps against
# +9.2 ps). An endpoint of an input under 15 ps gets a buffer until it reads 20 ps or more.
set hold_pad_cell BUFx2_ASAP7_75t_R
set padded 0
foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max 15 -corner $fast_corner \
    -group_path_count 50 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  for {set round 0} {$round < 3 && [get_property $pin slack_min] < 20} {incr round} {
    insert_buffer -load_pins [list $pin] -buffer_cell $hold_pad_cell \
      -buffer_name eco_hold_pad_$padded -net_name eco_hold_net_$padded
    incr padded
    extract_parasitics -for_timing
  }
  stage_note "hold at [get_full_name $pin] after padding: [get_property $pin slack_min]"
}
stage_note "input hold pads inserted: $padded"
read_clocked_constraints $main_mode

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
global_route -end_incremental -guide_file [file join $build_dir eco.guide]
stage_note "slew repair touched [dict size $touched] nets"
detailed_route -output_drc [file join $report_dir eco.drc.rpt] -verbose 1
stage_note "wiring faults after the ECO: [check_wiring]"
