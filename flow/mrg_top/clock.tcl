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
set sram_trunk_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_delay_buffer BUFx4_ASAP7_75t_L

# Partition clock distribution
# The four partition pins hang on a buffered H of their own: down from the port to the band above the
# partition row, then to the middle of each pair and to each pin. Strong buffers about 170 um apart
# suit M6 and M7 at SS. Buffers at the branch points drive two wires each.
set partition_trunk_buffer BUFx16f_ASAP7_75t_L
set partition_trunk_spacing 170.0
set partition_band_lift 4.0
set partition_trim_buffer BUFx4_ASAP7_75t_L
set partition_clock_tolerance 5.0

# Register tree delay
# The top's registers are balanced against the partitions' registers, whose clock is the partition
# pin's arrival plus the partition's own insertion. That is later than the tree builder's register
# tree, so buffers in front of its root make up the difference at FF, where hold is decided.
set register_delay_buffer BUFx4_ASAP7_75t_L
set register_delay_limit 16
set register_balance_tolerance 3.0

# The partitions run 20 ps after the top's registers at FF. The instruction words leave a partition
# on its clock and meet hold at the top's ports against the top's mean, and the configuration
# responses meet hold at the response buffer, while the partition's own inputs allow 25 ps.
set partition_clock_fast_margin 20.0

# Take the SRAM and partition clock pins off the tree
# The tree builder would balance the SRAMs and the partitions with the registers, padding the
# registers for the partitions' insertion, so both get a branch of their own afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $sram_master} {
    lappend srams $inst
    foreach pin_name $sram_clock_pins {
      [$inst findITerm $pin_name] disconnect
    }
  } elseif {$master_name eq $partition_master} {
    lappend partitions $inst
    [$inst findITerm $clock_port] disconnect
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement
set port_net [[$block findBTerm $clock_port] getNet]
set register_root [[lindex [$port_net getITerms] 0] getInst]

# Timing pin of an instance pin
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clock arrival at an instance pin, the latest over the corners
proc pin_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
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
proc delay_branch {buffer name {master_name ""}} {
  if {$master_name eq ""} {
    set master_name $::sram_delay_buffer
  }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  lassign [$buffer getLocation] x y
  set delay [branch_buffer $name $master_name $feed $x $y]
  $input disconnect
  $input connect [[$delay getFirstOutput] getNet]
  estimate_parasitics -placement
}

# Place a chain of buffers from a net to a point
# Buffers stand at most the trunk spacing apart on the straight lines from the start, first along x
# and then along y, and the last one stands at the point. The chain's output net is returned.
proc buffer_chain {name feed x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / ($::partition_trunk_spacing * $::dbu))))}]
  set net $feed
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    set run [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
    }
    set buffer [branch_buffer ${name}_$i $::partition_trunk_buffer $net [expr {round($x)}] [expr {round($y)}]]
    set net [[$buffer getFirstOutput] getNet]
  }
  return $net
}

# Build the partition clock H
# The trunk leaves the port for the middle of the row, each arm goes to the middle of a pair, and
# each pair's legs end in a buffer above the partition pin.
lassign [[$block findBTerm $clock_port] getFirstPinLocation] found port_x port_y
set pins [lsort -integer -index 0 [lmap inst $partitions {
  lassign [[$inst findITerm $clock_port] getAvgXY] found x y
  list $x $y $inst
}]]
set band_y [expr {[lindex $pins 0 1] + round($partition_band_lift * $dbu)}]
set middle_x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
set port_y [expr {$port_y - round(2 * $dbu)}]
set trunk_root [branch_buffer partition_clock_root $partition_trunk_buffer $port_net $port_x $port_y]
set trunk [buffer_chain partition_clock_trunk [[$trunk_root getFirstOutput] getNet] \
  $port_x $port_y $middle_x $band_y]
set pair_count [expr {[llength $pins] / 2}]
set partition_buffers {}
foreach side {0 1} {
  set pair [lrange $pins [expr {$side * $pair_count}] [expr {$side * $pair_count + $pair_count - 1}]]
  set pair_x [expr {([lindex $pair 0 0] + [lindex $pair end 0]) / 2}]
  set arm [buffer_chain partition_clock_arm$side $trunk $middle_x $band_y $pair_x $band_y]
  foreach entry $pair {
    lassign $entry x y inst
    set leg [buffer_chain partition_clock_[$inst getName] $arm $pair_x $band_y $x $band_y]
    [$inst findITerm $::clock_port] connect $leg
    lappend partition_buffers [list $inst [[$leg getFirstOutput] getInst]]
  }
}
estimate_parasitics -placement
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


# Sample the registers for their mean arrival
# A sample of 64 follows the mean of all within about a picosecond.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]] isBlock]} {
    lappend register_pins $pin
  }
}
set step [expr {max(1, [llength $register_pins] / 64)}]
set register_sample {}
for {set i 0} {$i < [llength $register_pins]} {incr i $step} {
  lappend register_sample [lindex $register_pins $i]
}

proc register_mean {corner} {
  set total 0.0
  foreach pin $::register_sample {
    set total [expr {$total + [clock_pin_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $::register_sample]}]
}

proc partition_arrival {inst corner} {
  return [clock_pin_arrival [get_pins [$inst getName]/$::clock_port] $corner]
}

# Even out the partition pins at FF
# The legs differ a little in length and load, so the early pins get a buffer more.
foreach entry $partition_buffers {
  lassign $entry inst buffer
  set latest [tcl::mathfunc::max {*}[lmap pair $partition_buffers {partition_arrival [lindex $pair 0] $fast_corner}]]
  set added 0
  while {$added < 4 && [partition_arrival $inst $fast_corner] < $latest - $partition_clock_tolerance} {
    delay_branch $buffer [$buffer getName]_trim$added $partition_trim_buffer
    incr added
  }
}

# Balance the registers with the partitions' registers
# A partition's registers are clocked at its pin's arrival plus the insertion in its view at that
# corner. The latest partition sets the target, and FF decides.
set target {}
foreach corner [list $slow_corner $fast_corner] {
  set insertion [view_insertion $macro_corner_liberty($partition_master,$corner)]
  set latest [tcl::mathfunc::max {*}[lmap entry $partition_buffers {partition_arrival [lindex $entry 0] $corner}]]
  dict set target $corner [expr {$latest + $insertion}]
}
set added 0
while {$added < $register_delay_limit && [register_mean $fast_corner]
       < [dict get $target $fast_corner] - $partition_clock_fast_margin - $register_balance_tolerance} {
  delay_branch $register_root register_clock_delay_$added $register_delay_buffer
  incr added
}
set trimmed 0
while {$trimmed < 4 && [register_mean $fast_corner]
       > [dict get $target $fast_corner] - $partition_clock_fast_margin + $partition_clock_tolerance} {
  foreach entry $partition_buffers {
    lassign $entry inst buffer
    delay_branch $buffer [$buffer getName]_late$trimmed $partition_trim_buffer
  }
  foreach corner [list $slow_corner $fast_corner] {
    set insertion [view_insertion $macro_corner_liberty($partition_master,$corner)]
    set latest [tcl::mathfunc::max {*}[lmap entry $partition_buffers {partition_arrival [lindex $entry 0] $corner}]]
    dict set target $corner [expr {$latest + $insertion}]
  }
  incr trimmed
}
foreach corner [list $slow_corner $fast_corner] {
  puts [format "registers at %.1f ps at %s with %d delay buffers, partitions' registers at %.1f ps" \
    [register_mean $corner] $corner $added [dict get $target $corner]]
}
foreach entry $partition_buffers {
  set inst [lindex $entry 0]
  puts [format "%s clock pin at %.1f ps at %s and %.1f ps at %s" [$inst getName] \
    [partition_arrival $inst $slow_corner] $slow_corner [partition_arrival $inst $fast_corner] $fast_corner]
}

# Branch the SRAM clocks off the clock port
# A buffered trunk from the port reaches the middle of the SRAM columns, where a buffer feeds a
# buffer beside each SRAM's clock pins. Hung on a tap of the register tree instead, the twelve SRAM
# wires loaded that tap and made every register 90 ps later at SS.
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
set trunk_root [branch_buffer sram_clock_root $sram_trunk_buffer $port_net $port_x $port_y]
set trunk_net [buffer_chain sram_clock_trunk [[$trunk_root getFirstOutput] getNet] $port_x $port_y \
  [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
set trunk [[$trunk_net getFirstOutput] getInst]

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

# Lead of an SRAM clock over the registers that capture its read data at SS
# The aligned registers are clocked at the mean, later than the reply registers that launch into it.
proc sram_window {entry} {
  lassign $entry inst buffer pin
  return [expr {[register_mean $::slow_corner] - [pin_arrival $pin]}]
}

# Delay the trunk while every SS lead is over its limit and every FF lead can spare a buffer
set trunk_delays 0
while {$trunk_delays < 12} {
  set slow_least 1e30
  set fast_least 1e30
  foreach entry $sram_leads {
    set slow_least [expr {min($slow_least, [sram_window $entry])}]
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
    if {[sram_window $entry] <= $sram_clock_lead_limit
        || [sram_lead $entry $fast_corner] < $sram_clock_lead + 15.0} {
      break
    }
    delay_branch $buffer [$buffer getName]_delay_$added
    incr added
  }
  puts [format "%s with %d delay buffers, lead %.1f ps at %s and %.1f ps at %s" [$inst getName] $added \
    [sram_lead $entry $fast_corner] $fast_corner [sram_lead $entry $slow_corner] $slow_corner]
}

global_connect
estimate_parasitics -placement
