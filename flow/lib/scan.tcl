# Scan flop swap and chain stitching

proc scan_twin_name {master_name} {
  if {![regexp $::scan_flop_pattern $master_name -> drive flavour]} {
    return ""
  }
  return [format $::scan_twin_format $drive $flavour]
}

proc scan_excluded {inst} {
  if {$::scan_exclude_pattern eq ""} {
    return 0
  }
  return [regexp $::scan_exclude_pattern [$inst getName]]
}

proc plain_flops {} {
  set flops {}
  foreach inst [[design_block] getInsts] {
    if {[scan_twin_name [[$inst getMaster] getName]] ne "" && ![scan_excluded $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_flops {} {
  set flops {}
  foreach inst [[design_block] getInsts] {
    if {[regexp $::scan_twin_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Area that the swap will add
proc scan_swap_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [plain_flops] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin_name [$master getName]]]
    set growth [expr {$growth + [master_area $twin] - [master_area $master]}]
  }
  return $growth
}

proc port_net {name} {
  set block [design_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin
# SDFH has QN only, with the same polarity as DFFHQN, so the function is kept and the chains invert.
proc swap_scan_flops {} {
  set block [design_block]
  set db [ord::get_db]
  set enable [port_net $::scan_enable_port]
  set swapped 0
  foreach inst [plain_flops] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin_name [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]

    # Keep the flop in its placement group and at its status, or a register that the floorplan
    # placed would move
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$placed} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  stage_note "swapped $swapped flops for scan flops"
  return $swapped
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one strip of flops south along its west half and back north along its east half
proc order_strip {flops} {
  set points {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $points $half end]]
  set order {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 0]
  }
  return $order
}

# End each chain on a flop whose output is not a port
proc free_chain_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set net [[[lindex $chain $i] findITerm QN] getNet]
    if {[$net getBTermCount] == 0} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  stage_fail "every flop of a chain drives a port"
}

proc drop_constant_net {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Stitch chains by location and write their order
proc stitch_scan_chains {report} {
  set flops [scan_flops]
  set total [llength $flops]
  set count $::scan_chain_count
  if {$total > $count * $::scan_chain_limit} {
    stage_fail "$total scan flops do not fit $count chains of $::scan_chain_limit"
  }

  # Split the flops west to east into strips of equal count
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[flop_centre $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    set strip {}
    foreach point [lrange $points $start [expr {$end - 1}]] {
      lappend strip [lindex $point 0]
    }
    lappend chains [free_chain_end [order_strip $strip]]
    set start $end
  }

  # Connect each chain from its scan input to its scan output
  set handle [open $report w]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set previous [port_net "$::scan_in_port\[$k\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Drive the scan output through a buffer of its own
    # The last flop's output also feeds the function, and the port gets a buffer like every other.
    set bterm [[design_block] findBTerm "$::scan_out_port\[$k\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      drop_constant_net $old
    }
    set buffer [odb::dbInst_create [design_block] [[ord::get_db] findMaster $::port_buffer_cell] \
      "${::scan_out_port}_buffer_$k"]
    set last [lindex $chain end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set output [odb::dbNet_create [design_block] "${::scan_out_port}_buffered_$k"]
    [$buffer findITerm Y] connect $output
    $bterm connect $output

    puts $handle "chain $k length [llength $chain] from $::scan_in_port\[$k\] to $::scan_out_port\[$k\]"
    foreach inst $chain {
      puts $handle "  [$inst getName]"
    }
    stage_note "chain $k: [llength $chain] flops"
  }
  close $handle
  global_connect
  stage_note "stitched $total flops into $count chains, order in $report"
}

# Buffers and largest fanout of the scan enable tree
proc report_scan_enable_tree {} {
  set nets [list [port_net $::scan_enable_port]]
  set buffers 0
  set largest 0
  set sinks 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$inst getMaster] getName] ne "" && [llength [get_lib_cells -quiet [$master getName]]] > 0
          && [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
        incr buffers
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        incr sinks
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  stage_note "scan enable tree: $buffers buffers, $sinks sinks, largest fanout $largest"
}
