# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set build [file join $root build $level]
set def [file join $build place.def]
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
}
set chain_file [file join $build scan_chains.txt]
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
}

# Targets of the specification
# Utilization is counted as sign-off counts it, cells, taps and macros over the core. The tolerance
# allows for the taps and the repair buffers that come after the core is sized.
set target_utilization 46.0
set utilization_tolerance 2.0
set target_aspect 2.0
set aspect_tolerance 0.01
set target_chains 8
set target_chain_limit 500
set target_orients {R0 MY}

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the flow settings and the layout
source [file join $root flow lib libraries.tcl]
source [file join $root flow $level setup.tcl]
puts "reading $def"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $level_macros($level) {
  read_lef $macro_lef($macro)
}
read_def $def

# Take the layer limits from the technology set-up
# No Liberty is read here, so its list of barred cells matches nothing.
suppress_message STA 101
source [file join $root flow lib tech.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization and shape
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of %.0f um2, target %.1f%% +/- %.1f" $utilization [expr {$core_width * $core_height}] \
    $target_utilization $utilization_tolerance]
verdict utilization_setting [expr {abs(100.0 * $core_utilization - $target_utilization) < 0.01}] \
  [format "flow sizes the core for %.1f%%" [expr {100.0 * $core_utilization}]]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "core %.3f x %.3f um, ratio %.3f" $core_width $core_height $aspect]

# Macro orientation and mirrored neighbours
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set orient_of {}
foreach inst $macros {
  set orient [$inst getOrient]
  verdict orientation/[$inst getName] [expr {[lsearch -exact $target_orients $orient] >= 0}] $orient
  if {[regexp $macro_slot_pattern [$inst getName] -> slot]} {
    dict set orient_of $slot $orient
  }
}
verdict macro_count [expr {[llength $macros] == $slot_count && [dict size $orient_of] == $slot_count}] \
  "[llength $macros] macros, [dict size $orient_of] with a slot number"
for {set slot 1} {$slot < $slot_count} {incr slot} {
  if {[dict exists $orient_of $slot] && [dict exists $orient_of [expr {$slot - 1}]]} {
    set this [dict get $orient_of $slot]
    set previous [dict get $orient_of [expr {$slot - 1}]]
    verdict mirrored/slot$slot [expr {$this ne $previous}] "slot [expr {$slot - 1}] $previous, slot $slot $this"
  }
}

# Keep-outs around macros
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      incr intruders
    }
  }
  verdict halo/[$inst getName] [expr {$intruders == 0}] \
    [format "%d rows within %.2f um" $intruders $macro_halo]

  set pin_side_blockages 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox yMin] < [$box yMax] && [$box yMin] < [$bbox yMax]
        && ([$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax])
        && min(abs([$bbox xMax] - [$box xMin]), abs([$bbox xMin] - [$box xMax])) <= 2 * $halo} {
      incr pin_side_blockages
    }
  }
  verdict keepout/[$inst getName] [expr {$pin_side_blockages > 0}] \
    "$pin_side_blockages placement blockages beside it"
}

# Port sides
set die [$block getDieArea]
proc port_edge {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set north_patterns [concat $north_ports [list "$scan_in_port*" "$scan_out_port*"]]
set misplaced {}
set counted 0
set column_width [expr {[$core dx] / double($slot_count)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set edge [port_edge $bterm]
  incr counted
  if {[regexp "^$word_port\\\[(\[0-9\]+)\\\]$" $name -> bit]} {
    set slot [expr {$bit / $word_bits}]
    set box [$bterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set left [expr {[$core xMin] + $slot * $column_width}]
    if {$edge ne "south" || $centre < $left || $centre > $left + $column_width} {
      lappend misplaced "$name ($edge)"
    }
    continue
  }
  set expected ""
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} {
      set expected north
    }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name ($edge)"
  }
}
verdict port_sides [expr {[llength $misplaced] == 0}] \
  "$counted ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Layers of pins and wires
# The partition's own limit comes from the specification's routing limits.
set limits [file join $root signoff $level.limits.toml]
set handle [open $limits]
set text [read $handle]
close $handle
regexp -line {^top_layer *= *"([A-Z0-9]+)"} $text -> limit_layer
regexp -line {^top_supply_layer *= *"([A-Z0-9]+)"} $text -> limit_supply_layer
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set limit_supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
verdict layer_setting [expr {[[$tech findLayer $top_signal_layer] getRoutingLevel] <= $limit_level
  && [[$tech findLayer $top_supply_layer] getRoutingLevel] <= $limit_supply_level}] \
  "flow routes signals to $top_signal_layer and supplies to $top_supply_layer, limits $limit_layer and $limit_supply_layer"

set high {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply_level : $limit_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_supply_level} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
verdict layers [expr {[llength $high] == 0}] "[llength $high] shapes above the limits [lrange $high 0 4]"

# Scan chains
# Repair may put buffers and inverters between two flops of a chain, so each link is traced back
# through them to the driving flop.
proc link_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [regexp $::scan_twin_pattern [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

set handle [open $chain_file]
set chains {}
set current -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> current]} {
    dict set chains $current {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $current [string trim $line]
  }
}
close $handle

set scan_count 0
foreach inst [$block getInsts] {
  if {[regexp $scan_twin_pattern [[$inst getMaster] getName]]} {
    incr scan_count
    set unassigned([$inst getName]) 1
  }
}
verdict chain_count [expr {[dict size $chains] == $target_chains}] "[dict size $chains] chains, target $target_chains"

set broken {}
set repeated 0
set lengths {}
dict for {k names} $chains {
  lappend lengths [llength $names]
  set previous [link_source [[$block findBTerm "$scan_in_port\[$k\]"] getNet]]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend broken "$name missing"
      continue
    }
    if {[info exists unassigned($name)]} {
      unset unassigned($name)
    } else {
      incr repeated
    }
    if {[link_source [[$inst findITerm SI] getNet]] ne $previous} {
      lappend broken "chain $k at $name"
    }
    set previous [$inst findITerm QN]
  }
  if {[link_source [[$block findBTerm "$scan_out_port\[$k\]"] getNet]] ne $previous} {
    lappend broken "chain $k end"
  }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
verdict chain_length [expr {$longest <= $target_chain_limit}] "lengths $lengths, limit $target_chain_limit"
verdict chain_cover [expr {[array size unassigned] == 0 && $repeated == 0}] \
  "$scan_count scan flops, [array size unassigned] in no chain, $repeated in two"
verdict chain_order [expr {[llength $broken] == 0}] \
  "[llength $broken] breaks between scan input, flops and scan output [lrange $broken 0 4]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
