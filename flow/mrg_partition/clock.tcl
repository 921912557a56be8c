# Partition clock tree

# Tree cells and limits
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30

# SRAM clock lead
# Each SRAM is clocked ahead of the registers that drive it, so that its 55 ps hold and the 8 ps
# uncertainty are covered at FF without a chain of hold buffers on every input. The lead is set at SS,
# where it is about twice its FF value, and costs the merge into the SRAM address the same setup time.
set sram_clock_lead 60

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers, so they are hung on it afterwards.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# Collect the ungated tree nets with the arrival at their drivers
proc tree_taps {net} {
  set taps {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
      if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
        continue
      }
      set output [$inst getFirstOutput]
      set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
      lappend taps [list [$output getNet] $arrival [$inst getLocation]]
      lappend nets [$output getNet]
    }
  }
  return $taps
}

# Hang each SRAM on a nearby tap that leads the registers
# A tap's cost is its miss of the lead plus about what its wire to the SRAM adds (0.5 ps a micron).
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string is double -strict $arrival] && $cell ne $macro_master} {
    lappend register_arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]
set taps [tree_taps [[$block findBTerm clk] getNet]]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival location
    lassign $location tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron])}]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $distance]
      set best_cost $cost
    }
  }
  lassign $best net arrival distance
  $pin connect $net
  puts [format "SRAM %s clocked from %s at %.1f ps, %.0f um away, registers at %.1f ps" \
    [[$pin getInst] getName] [$net getName] $arrival $distance $mean_arrival]
}
