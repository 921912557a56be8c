# Top ECO

# Mend slew on the extracted routes
# Sign-off found 392 ps of slew at SS, against the 320 ps limit, at the loads of one aligned-bus net
# of 198 um driven by a BUFx3, where the flow's own timing of the same parasitics reads 205 ps: its
# wire slew is the more pessimistic for long resistive nets. Slew is repaired once more on the
# extracted parasitics with 40% of each limit kept in hand, which buffers long nets from spine
# registers and partition outputs. Unchanged cells are locked, so that only new and resized cells
# are placed, and only their nets are routed again. The scan enable's nets and input hold are
# repaired in the stages before.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set masters [dict create]
foreach inst [[design_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Give back the port buffers that setup repair took out
# Setup repair at placement can remove an input's port buffer to speed a path, which leaves the port
# on logic without a buffer, as sign-off's electrical check found on two configuration inputs of the
# decoder's ready path (run p23). Each input that drives anything but a buffer or an inverter gets a
# buffer again in front of all its loads.
set port_buffer_cell BUFx4_ASAP7_75t_R
set rebuffered 0
foreach bterm [[design_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name eco_port_buffer_$rebuffered -net_name eco_port_buffered_$rebuffered
    stage_note "port buffer put back on [$bterm getName]"
    incr rebuffered
  }
}

repair_design -slew_margin 40

# Mend the hold that the slew repair took
# Port buffers that it resized can come out faster, which took up to 7 ps of input hold at FF, so
# the ends under the route stage's hold margin are repaired again, with the same input allowance.
repair_input_hold $route_hold_margin

set touched [dict create]
set locked {}
set changed 0
foreach inst [[design_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  incr changed
  stage_note "ECO cell [$inst getName] [[$inst getMaster] getName]"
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
stage_note "slew repair added or resized $changed cells on [dict size $touched] nets"
detailed_route -output_drc [file join $report_dir eco.drc.rpt] -verbose 1
stage_note "wiring faults after the ECO: [check_wiring]"
