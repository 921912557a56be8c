# Top clock tree

# Tree cells and limits
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30

# SRAM clock lead
# Each delay-line SRAM is clocked ahead of the registers that drive it, so that its 55 ps hold and
# the 8 ps uncertainty are covered at FF without hold buffers on its inputs. The SRAM view is typical
# at every corner while the tree halves at FF, so the lead is set at twice the FF need.
set sram_clock_lead 125
set sram_clock_pins {wclk rclk}

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers, so they are hung on it afterwards.
# The partitions stay on the tree, which balances each clk pin against the insertion delay in
# the partition's timing view.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin_name $sram_clock_pins {
    set pin [$inst findITerm $pin_name]
    lappend detached $pin
    $pin disconnect
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# Collect the tree's buffer outputs with their arrival
proc tree_taps {net} {
  set taps {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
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
      lappend taps [list [$output getNet] $arrival {*}[$inst getLocation]]
      lappend nets [$output getNet]
    }
  }
  return $taps
}

# Find the mean arrival at the registers
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set master [get_property [get_property $pin instance] ref_name]
  if {[string is double -strict $arrival] && $master ne $sram_master && $master ne $partition_master} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]

# Hang each SRAM on the nearby tap that best gives the lead
# A tap's cost is its miss of the target plus about what its wire to the SRAM adds (0.5 ps a micron).
set taps [tree_taps [[$block findBTerm $clock_port] getNet]]
set dbu [$block getDbUnitsPerMicron]
foreach pin $detached {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  lassign $best net arrival
  $pin connect $net
  puts [format "%s/%s clocked from %s at %.1f ps, registers at %.1f ps" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$net getName] $arrival $mean_arrival]
}
