# Partition clock tree

# Tree cells and limits
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30

# SRAM clock lead
# Each SRAM is clocked ahead of the registers that drive it, so that its 55 ps hold and the 8 ps
# uncertainty are covered at FF without a chain of hold buffers on every input. The lead is aimed at
# 70 ps at FF and kept above 66 ps, which leaves 3 ps over the 63 ps needed for what routing moves.
# At SS the lead is about twice as long and costs the merge into the SRAM address the same. It must
# stay under about 140 ps there, or the read data, 218 ps after the SRAM clock, miss hold at the word
# registers.
set sram_clock_lead 70
set sram_clock_lead_floor 66
set sram_branch_buffer BUFx12f_ASAP7_75t_R
set sram_pin_buffer BUFx6f_ASAP7_75t_R
set sram_trim_buffer BUFx2_ASAP7_75t_R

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

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set clock_tree_built 1
estimate_parasitics -placement

# Sample the registers for their mean arrival at FF
# A sample of 64 follows the mean of all within about a picosecond, and is taken again after every trim.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    lappend registers $pin
  }
}
set step [expr {max(1, [llength $registers] / 64)}]
set sample {}
for {set i 0} {$i < [llength $registers]} {incr i $step} {
  lappend sample [lindex $registers $i]
}

proc sample_mean {} {
  set total 0.0
  foreach pin $::sample {
    set total [expr {$total + [clock_pin_arrival $pin $::fast_corner]}]
  }
  return [expr {$total / [llength $::sample]}]
}

# Branch the SRAM clocks off the root
# For each SRAM, a buffer beside the root buffer takes the root net with one pin and no wire, and
# drives one wire to a buffer at the SRAM clock pin, so the pin's 25 fF never sits at the end of a
# long wire. The register tree stays as it was built.
set root_net [[$block findBTerm clk] getNet]
set root_buffer [[lindex [$root_net getITerms] 0] getInst]
lassign [$root_buffer getLocation] root_x root_y
set branch_net [[$root_buffer getFirstOutput] getNet]

set driver_master [[ord::get_db] findMaster $sram_branch_buffer]
set pin_master [[ord::get_db] findMaster $sram_pin_buffer]
set sram_buffers {}
foreach pin $sram_clock_pins {
  set index [llength $sram_buffers]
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
  lappend sram_buffers [list $sram $buffer]
}
estimate_parasitics -placement

# Trim each lead to the target
# Each trim buffer goes ahead of the SRAM's own and adds 10 to 15 ps at FF. One that would take the
# lead under the floor is taken out again.
foreach pair $sram_buffers {
  lassign $pair sram buffer
  set sram_name [$sram getName]
  set pin [get_pins $sram_name/clk]
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  set lead [expr {[sample_mean] - [clock_pin_arrival $pin $fast_corner]}]
  set count 0
  while {$lead > $sram_clock_lead} {
    set feed [$input getNet]
    set name "[$buffer getName]_trim$count"
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $sram_trim_buffer] $name]
    set trim_net [odb::dbNet_create $block ${name}_net]
    $trim_net setSigType CLOCK
    $input disconnect
    $input connect $trim_net
    [$trim findITerm Y] connect $trim_net
    [$trim findITerm A] connect $feed
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    estimate_parasitics -placement
    set trimmed [expr {[sample_mean] - [clock_pin_arrival $pin $fast_corner]}]
    if {$trimmed < $sram_clock_lead_floor} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $trim_net
      estimate_parasitics -placement
      break
    }
    set lead $trimmed
    set input [$trim findITerm A]
    incr count
  }
  puts [format "SRAM %s: %d trim buffers, lead %.1f ps at %s" $sram_name $count $lead $fast_corner]
}
global_connect
estimate_parasitics -placement
