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
# lead is measured at FF, because the SRAM view is typical at every corner and the wire to an
# early tap does not speed up with the cells.
set sram_clock_lead 70

# The SRAM read data, 240 ps after its clock, must still meet hold at the aligned register at SS,
# so the lead there is held to 190 ps with delay buffers in front of the SRAM's own buffer.
set sram_clock_lead_limit 190
set sram_clock_pins {wclk rclk}
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Partition clock pins
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_tolerance 15.0

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers, so each gets its own buffer
# afterwards. The partitions stay on the tree, which balances each clk pin against the insertion
# delay in the partition's timing view.
set block [ord::get_db_block]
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

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

# Collect the nets of the ungated tree, each with its driver and the net that feeds it
proc tree_taps {net} {
  set taps [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] getFirstOutput]
        dict set taps [$output getNet] [list $output $net {*}[[$iterm getInst] getLocation]]
        lappend nets [$output getNet]
      }
    }
  }
  return $taps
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

set taps [tree_taps [[$block findBTerm $clock_port] getNet]]

# Give each SRAM a buffer on the latest tap that still gives its lead at FF
# The lead counts from the earliest register that launches data into the SRAM. The candidates are
# the nets from the root down to the tap nearest the SRAM, whose arrivals rise along the way, so
# the choice is a binary search with a timing update at each step.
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
  set target [expr {$launch - $sram_clock_lead}]
  set pins [lmap name $sram_clock_pins {$inst findITerm $name}]
  lassign [[lindex $pins 0] getAvgXY] found x y

  set nearest ""
  set nearest_distance 1e30
  dict for {net tap} $taps {
    lassign $tap output feed tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set chain [list $nearest]
  while {[dict exists $taps [lindex $chain 0]] && [dict exists $taps [lindex [dict get $taps [lindex $chain 0]] 1]]} {
    set chain [linsert $chain 0 [lindex [dict get $taps [lindex $chain 0]] 1]]
  }

  foreach pin $pins {
    $pin connect [lindex $chain 0]
  }
  set names [lmap pin $pins {string cat [$inst getName] / [[$pin getMTerm] getName]}]
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [get_pins $names] -buffer_name sram_clock -net_name sram_clock]]]
  set input [$buffer findITerm A]

  set low 0
  set high [expr {[llength $chain] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    $input disconnect
    $input connect [lindex $chain $middle]
    estimate_parasitics -placement
    if {[clock_pin_arrival [sta_pin [lindex $pins 0]] $fast_corner] <= $target} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  $input disconnect
  $input connect [lindex $chain $low]
  estimate_parasitics -placement

  # Delay the branch while the SS lead is over its limit and the FF lead can spare a buffer
  set added 0
  while {$added < 6} {
    set fast_lead [expr {$launch - [clock_pin_arrival [sta_pin [lindex $pins 0]] $fast_corner]}]
    set slow_lead [expr {$slow_launch - [pin_arrival [lindex $pins 0]]}]
    if {$slow_lead <= $sram_clock_lead_limit || $fast_lead < $sram_clock_lead + 15.0} {
      break
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [sta_pin $input] \
      -buffer_name sram_delay -net_name sram_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s on %s with %d delay buffers, lead %.1f ps at %s and %.1f ps at %s" [$inst getName] \
    [[lindex $chain $low] getName] $added $fast_lead $fast_corner $slow_lead $slow_corner]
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
# showed as hold misses on the instruction-word ports. Buffers in front of the pin take up the
# difference.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set insertion [view_insertion $macro_liberty($partition_master)]
set partition_target [expr {$register_mean - $insertion}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set pin [$inst findITerm $clock_port]
  set name "[$inst getName]/$clock_port"
  set added 0
  while {[pin_arrival $pin] < $partition_target - $partition_clock_tolerance && $added < 8} {
    insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $name] \
      -buffer_name partition_clock -net_name partition_clock
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s clocked at %.1f ps with %d added buffers, aimed at %.1f ps" [$inst getName] \
    [pin_arrival $pin] $added $partition_target]
}
