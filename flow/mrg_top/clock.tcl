# Top clock tree

# Tree cells and limits
# LVT buffers made the tree about 80 ps shorter at SS than RVT ones, and the 5% derates grow
# with its length.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30

# SRAM clock lead
# Each delay-line SRAM is clocked ahead of the registers that launch data into it, so that its
# 55 ps hold and the 8 ps uncertainty are covered at FF without hold buffers on its inputs. The
# lead is measured at FF, because the SRAM view is typical at every corner and the branch wires
# do not speed up with the cells.
set sram_clock_lead 70

# The SRAM read data, 240 ps after its clock, must still meet hold at the aligned register at SS,
# and the lead comes off the setup of the SRAM inputs there, which had 8 ps left after routing
# with a lead of 190 ps. Delay buffers in the SRAM branch hold it to 160 ps.
set sram_clock_lead_limit 160
set sram_clock_pins {wclk rclk}
set sram_trunk_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_delay_buffer BUFx4_ASAP7_75t_L

# Partition clock pins
# A partition may run late at SS, where the instruction-word ports had 120 ps of setup to spare
# after the tree, but not ahead of its FF target, where their hold is decided.
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_tolerance 15.0
set partition_clock_fast_margin 20.0
set partition_clock_slow_limit 80.0

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers, so they get a branch of their own
# afterwards. The partitions stay on the tree, which balances each clk pin against the insertion
# delay in the partition's timing view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    foreach pin_name $sram_clock_pins {
      [$inst findITerm $pin_name] disconnect
    }
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# Timing pin of an instance pin
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clock arrival at an instance pin, the latest over the corners
proc pin_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Find the registers that launch data into an SRAM
proc feeding_registers {net {depth 6}} {
  set registers {}
  if {$depth == 0} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers $inst
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend registers {*}[feeding_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $registers
}

# Place a buffer of the SRAM branch
proc branch_buffer {name master_name feed x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Delay a branch buffer by one more buffer in front of it
proc delay_branch {buffer name} {
  set input [$buffer findITerm A]
  set feed [$input getNet]
  lassign [$buffer getLocation] x y
  set delay [branch_buffer $name $::sram_delay_buffer $feed $x $y]
  $input disconnect
  $input connect [[$delay getFirstOutput] getNet]
  estimate_parasitics -placement
}

# Branch the SRAM clocks off the clock port
# A buffer beside the register tree's root takes the port net and drives one wire to a trunk
# buffer in the middle of the SRAM columns, which feeds a buffer beside each SRAM's clock pins.
# Hung on a tap of the register tree instead, the twelve SRAM wires loaded that tap and made
# every register 90 ps later at SS.
set port_net [[$block findBTerm $clock_port] getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
lassign [$root_buffer getLocation] root_x root_y
set low_x 1e30
set high_x -1e30
set low_y 1e30
set high_y -1e30
foreach inst $srams {
  set box [$inst getBBox]
  set low_x [expr {min($low_x, [$box xMin])}]
  set high_x [expr {max($high_x, [$box xMax])}]
  set low_y [expr {min($low_y, [$box yMin])}]
  set high_y [expr {max($high_y, [$box yMax])}]
}
set trunk_root [branch_buffer sram_clock_root $sram_trunk_buffer $port_net $root_x $root_y]
set trunk [branch_buffer sram_clock_trunk $sram_trunk_buffer [[$trunk_root getFirstOutput] getNet] \
  [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
set trunk_net [[$trunk getFirstOutput] getNet]

# Give each SRAM a buffer in the channel beside its clock pins
# The lead counts from the earliest register that launches data into the SRAM.
set sram_leads {}
set gap [expr {round($macro_halo * $dbu)}]
foreach inst $srams {
  set launch 1e30
  set slow_launch 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      foreach register [lsort -unique [feeding_registers [$iterm getNet]]] {
        set clock_pin [$register findITerm CLK]
        set launch [expr {min($launch, [clock_pin_arrival [sta_pin $clock_pin] $fast_corner])}]
        set slow_launch [expr {min($slow_launch, [pin_arrival $clock_pin])}]
      }
    }
  }
  set pins [lmap name $sram_clock_pins {$inst findITerm $name}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $sram_clock_buffer] getWidth]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap - $width}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set index [llength $sram_leads]
  set buffer [branch_buffer sram_clock_$index $sram_clock_buffer $trunk_net $x $y]
  foreach pin $pins {
    $pin connect [[$buffer getFirstOutput] getNet]
  }
  lappend sram_leads [list $inst $buffer [lindex $pins 0] $launch $slow_launch]
}
estimate_parasitics -placement

# Lead of an SRAM clock over its earliest launching register at one corner
proc sram_lead {entry corner} {
  lassign $entry inst buffer pin launch slow_launch
  if {$corner eq $::fast_corner} {
    return [expr {$launch - [clock_pin_arrival [sta_pin $pin] $::fast_corner]}]
  }
  return [expr {$slow_launch - [pin_arrival $pin]}]
}

# Delay the trunk while every SS lead is over its limit and every FF lead can spare a buffer
set trunk_delays 0
while {$trunk_delays < 12} {
  set slow_least 1e30
  set fast_least 1e30
  foreach entry $sram_leads {
    set slow_least [expr {min($slow_least, [sram_lead $entry $slow_corner])}]
    set fast_least [expr {min($fast_least, [sram_lead $entry $fast_corner])}]
  }
  if {$slow_least <= $sram_clock_lead_limit || $fast_least < $sram_clock_lead + 15.0} {
    break
  }
  delay_branch $trunk sram_trunk_delay_$trunk_delays
  incr trunk_delays
}
puts "SRAM trunk with $trunk_delays delay buffers"

# Delay each SRAM's own buffer the same way
foreach entry $sram_leads {
  lassign $entry inst buffer
  set added 0
  while {$added < 6} {
    if {[sram_lead $entry $slow_corner] <= $sram_clock_lead_limit
        || [sram_lead $entry $fast_corner] < $sram_clock_lead + 15.0} {
      break
    }
    delay_branch $buffer [$buffer getName]_delay_$added
    incr added
  }
  puts [format "%s with %d delay buffers, lead %.1f ps at %s and %.1f ps at %s" [$inst getName] $added \
    [sram_lead $entry $fast_corner] $fast_corner [sram_lead $entry $slow_corner] $slow_corner]
}

# Read a block's insertion delay from its timing view
# The smallest rising max_clock_tree_path value is taken, which is the one at a sharp clock edge.
proc view_insertion {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set at [string first max_clock_tree_path $text]
  if {$at < 0} {
    return 0.0
  }
  set at [string first values( $text $at]
  if {![regexp -start $at {values\(\s*"([^"]*)"} $text -> values]} {
    return 0.0
  }
  return [tcl::mathfunc::min {*}[split [string map {" " ""} $values] ,]]
}

# Delay each partition clock pin to its insertion delay ahead of the registers
# The tree builder clocked the eastern partitions up to 90 ps earlier than their views ask, which
# showed as hold misses on the instruction-word ports. Buffers beside the pin take up the
# difference. Each corner has its own view and its own register mean, and the partition's
# insertion scales more from FF to SS than the top's tree, so the FF target decides.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]] isBlock]} {
    lappend register_pins $pin
  }
}
set partition_target {}
foreach corner [list $slow_corner $fast_corner] {
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [clock_pin_arrival $pin $corner]}]
  }
  set insertion [view_insertion $macro_corner_liberty($partition_master,$corner)]
  dict set partition_target $corner [expr {$total / [llength $register_pins] - $insertion}]
}
set slow_target [dict get $partition_target $slow_corner]
set fast_target [dict get $partition_target $fast_corner]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set name "[$inst getName]/$clock_port"
  set pin [get_pins $name]
  lassign [[$inst findITerm $clock_port] getAvgXY] found pin_x
  set above [expr {[[$inst getBBox] yMax] + round($macro_halo * $dbu)}]
  set added 0
  while {$added < 8} {
    set slow_arrival [clock_pin_arrival $pin $slow_corner]
    set fast_arrival [clock_pin_arrival $pin $fast_corner]
    if {$slow_arrival >= $slow_target - $partition_clock_tolerance
        && $fast_arrival >= $fast_target + $partition_clock_fast_margin} {
      break
    }
    if {$slow_arrival > $slow_target + $partition_clock_slow_limit} {
      break
    }
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $partition_clock_buffer \
      -load_pins $pin -buffer_name partition_clock -net_name partition_clock]]]
    $buffer setLocation $pin_x $above
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s clocked at %.1f ps at %s and %.1f ps at %s with %d added buffers, aimed at %.1f and %.1f ps" \
    [$inst getName] [clock_pin_arrival $pin $slow_corner] $slow_corner [clock_pin_arrival $pin $fast_corner] \
    $fast_corner $added $slow_target $fast_target]
}
global_connect
estimate_parasitics -placement
