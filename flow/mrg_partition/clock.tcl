# Partition clock tree

# Tree cells and limits
# LVT buffers and gates take the register insertion from about 297 to 188 ps at SS, and six levels
# down to five.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_max_skew 30

# SRAM branch cells
set sram_branch_buffer BUFx12f_ASAP7_75t_L
set sram_pin_buffer BUFx12f_ASAP7_75t_L

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers, so they are hung on it afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Speed up the clock gates
# Every gate heads a branch of the tree, and synthesis gave the smallest RVT one.
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set clock_tree_built 1
estimate_parasitics -placement

# Branch the SRAM clocks off the root
# For each SRAM, a buffer beside the root buffer takes the root net with one pin and no wire, and
# drives one wire to a buffer at the SRAM clock pin, so the pin's 25 fF never sits at the end of a
# long wire. The register tree stays as it was built.
set root_net [[$block findBTerm $clock_port] getNet]
set root_buffer [[lindex [$root_net getITerms] 0] getInst]
lassign [$root_buffer getLocation] root_x root_y
set branch_net [[$root_buffer getFirstOutput] getNet]
set driver_master [[ord::get_db] findMaster $sram_branch_buffer]
set pin_master [[ord::get_db] findMaster $sram_pin_buffer]
set index 0
foreach pin $sram_clock_pins {
  set driver [odb::dbInst_create $block $driver_master sram_clkdrv_$index]
  $driver setLocation $root_x $root_y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $branch_net
  set driver_net [odb::dbNet_create $block sram_branch_$index]
  $driver_net setSigType CLOCK
  [$driver findITerm Y] connect $driver_net

  set sram [$pin getInst]
  set box [$sram getBBox]
  lassign [$pin getAvgXY] found x y
  set gap [expr {int($macro_halo * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap - [$pin_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $pin_master sram_clkbuf_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  [$buffer findITerm A] connect $driver_net
  incr index
}
global_connect
estimate_parasitics -placement

# Report each SRAM's lead over its launch registers
# The branch has three buffers against the register tree's five, so an SRAM leads its earliest
# launch register by about 30 ps at FF. Their clock-to-output and the address and data logic make up
# the rest of the SRAM's 55 ps hold, which the SRAM hold check holds to at every corner.
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  set launchers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend launchers {*}[feeding_registers [$iterm getNet]]
    }
  }
  foreach corner [list $slow_corner $fast_corner] {
    set earliest 1e30
    foreach inst [lsort -unique $launchers] {
      set earliest [expr {min($earliest, [clock_pin_arrival [get_pins [$inst getName]/CLK] $corner])}]
    }
    set arrival [clock_pin_arrival [get_pins [$sram getName]/clk] $corner]
    puts [format "SRAM %s: clock at %.1f ps, lead %.1f ps over %d launch registers at %s" [$sram getName] \
      $arrival [expr {$earliest - $arrival}] [llength [lsort -unique $launchers]] $corner]
  }
}
