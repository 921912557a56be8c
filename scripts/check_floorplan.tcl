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
set target_chain_limit 500
set target_orients {R0 MY}
switch $level {
  mrg_partition {
    # Utilization is counted as sign-off counts it, cells, taps and macros over the core. The
    # tolerance allows for the taps and the repair buffers that come after the core is sized.
    set target_utilization 46.0
    set utilization_tolerance 2.0
    set target_aspect 2.0
    set aspect_tolerance 0.01
    set target_chains 8
  }
  mrg_top {
    # The outline and notch follow the partition row, whose pitch is snapped to a 0.432 um grid,
    # so their proportions are held to 1%.
    set target_aspect 3.0
    set aspect_tolerance 0.01
    set target_notch {0.3333 0.5}
    set notch_tolerance 0.01
    set target_channel 12.0
    set target_row_lift 10.0
    set target_chains 6
  }
  default {
    puts "floorplan check: unknown level $level"
    exit 1
  }
}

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
foreach macro $level_macros {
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

if {$level eq "mrg_partition"} {
  # Utilization and shape
  # The core is sized for the target at the floorplan, from the synthesized netlist and its taps,
  # so the target is judged on the level's floorplan. Clock tree and repair buffers come later, and
  # the checked layout's own figure is printed with it.
  proc def_cell_area {path} {
    set handle [open $path]
    set area 0.0
    set inside 0
    while {[gets $handle line] >= 0} {
      if {[string match {COMPONENTS *} $line]} {
        set inside 1
      } elseif {[string match {END COMPONENTS*} $line]} {
        break
      } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL" && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
          set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
      }
    }
    close $handle
    return $area
  }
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
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {100.0 * $used / $core_area}]
  set floorplan_def [file join $build floorplan.def]
  if {[file exists $floorplan_def]} {
    set sized [expr {100.0 * [def_cell_area $floorplan_def] / $core_area}]
    verdict utilization [expr {abs($sized - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f%% of %.0f um2 at the floorplan, %.2f%% in %s, target %.1f%% +/- %.1f" $sized $core_area \
        $utilization [file tail $def] $target_utilization $utilization_tolerance]
  } else {
    verdict utilization 0 "$floorplan_def is missing"
  }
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
} else {
  # Outline and notch
  proc top_outline_checks {} {
    global block dbu target_aspect aspect_tolerance target_notch notch_tolerance
    set points [[$block getDieAreaPolygon] getPoints]
    set die [$block getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
      [format "die %.3f x %.3f um, ratio %.3f" $width $height $aspect]

    # Take the notch as the corner that the outline leaves out at the northeast
    set inner_x [$die xMax]
    set inner_y [$die yMax]
    foreach point $points {
      lassign $point x y
      if {$x < [$die xMax] && $y < [$die yMax] && $x > [$die xMin] && $y > [$die yMin]} {
        set inner_x $x
        set inner_y $y
      }
    }
    set notch_width [microns [expr {[$die xMax] - $inner_x}]]
    set notch_height [microns [expr {[$die yMax] - $inner_y}]]
    lassign $target_notch width_share height_share
    verdict notch [expr {[llength $points] == 6
      && abs($notch_width / $width - $width_share) <= $notch_tolerance * $width_share
      && abs($notch_height / $height - $height_share) <= $notch_tolerance * $height_share}] \
      [format "%d corners, notch %.3f x %.3f um at the northeast" [llength $points] $notch_width $notch_height]
    return [list $inner_x $inner_y]
  }
  lassign [top_outline_checks] notch_x notch_y

  # Partition row along the south edge, under the notch
  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $partition_master} {
      lappend partitions [list [$inst getName] $inst]
    } elseif {$name eq $sram_master} {
      lappend srams $inst
    }
  }
  set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
  verdict partition_count [expr {[llength $partitions] == $partition_count}] "[llength $partitions] partitions"
  set die [$block getDieArea]
  set previous ""
  set channels {}
  set row_faults {}
  foreach partition $partitions {
    set box [$partition getBBox]
    set lift [microns [expr {[$box yMin] - [$die yMin]}]]
    if {$lift > $target_row_lift || [$box yMax] > $notch_y} {
      lappend row_faults [$partition getName]
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      lappend channels [format %.3f $gap]
      if {$gap < 0 || $gap > $target_channel} {
        lappend row_faults "channel before [$partition getName]"
      }
    }
    set previous $partition
  }
  verdict partition_row [expr {[llength $row_faults] == 0}] \
    "west to east, channels $channels um, at most $target_channel, faults [lrange $row_faults 0 4]"

  # Delay-line SRAMs in the west, above the row
  set west_limit [[[lindex $partitions 0] getBBox] xMax]
  set row_top [[[lindex $partitions 0] getBBox] yMax]
  set astray {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMax] > $west_limit || [$box yMin] < $row_top} {
      lappend astray [$sram getName]
    }
  }
  verdict sram_place [expr {[llength $srams] == $sram_count && [llength $astray] == 0}] \
    "[llength $srams] SRAMs, [llength $astray] outside the west end above the row [lrange $astray 0 4]"

  # Macro orientation
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set orient [$inst getOrient]
    verdict orientation/[$inst getName] [expr {[lsearch -exact $target_orients $orient] >= 0}] $orient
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
  }

  # Port sides
  # The notch edges carry no pins. Replies and configuration enter on the west edge above the
  # row, the clock, reset and scan ports on the north edge west of the notch, except the chains of a
  # partition under the notch, which leave on the east edge below it, and each instruction-word pin
  # on the south edge under the partition that drives it.
  proc top_port_edge {bterm} {
    global die notch_x notch_y
    set box [$bterm getBBox]
    if {[$box xMin] >= $notch_x && [$box yMax] == $notch_y} {
      return notch
    }
    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
      return notch
    }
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
  set word_total 0
  foreach bterm [$block getBTerms] {
    if {[string match $word_port* [$bterm getName]]} {
      incr word_total
    }
  }
  set scan_total 0
  foreach bterm [$block getBTerms] {
    if {[string match $scan_in_port* [$bterm getName]]} {
      incr scan_total
    }
  }
  set partition_chains [expr {($scan_total - $scan_chain_count) / $partition_count}]
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set edge [top_port_edge $bterm]
    set box [$bterm getBBox]
    incr counted

    # A partition's chains leave on the east edge below the notch when the partition lies under it
    if {[regexp "^($scan_in_port|$scan_out_port)\\\[(\[0-9\]+)\\\]\$" $name -> prefix chain]
        && $chain >= $scan_chain_count} {
      set partition [lindex $partitions [expr {($chain - $scan_chain_count) / $partition_chains}]]
      if {[[$partition getBBox] xMin] >= $notch_x} {
        if {$edge ne "east" || [$box yMax] > $notch_y} {
          lappend misplaced "$name ($edge)"
        }
      } elseif {$edge ne "north" || [$box xMax] > $notch_x} {
        lappend misplaced "$name ($edge)"
      }
      continue
    }
    if {[regexp "^$word_port\\\[(\[0-9\]+)\\\]$" $name -> bit]} {
      set partition [lindex $partitions [expr {$bit * $partition_count / $word_total}]]
      set span [$partition getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {$edge ne "south" || $centre < [$span xMin] || $centre > [$span xMax]} {
        lappend misplaced "$name ($edge)"
      }
      continue
    }
    set expected ""
    foreach pattern $west_ports {
      if {[string match $pattern $name]} {
        set expected west
      }
    }
    foreach pattern $north_ports {
      if {[string match $pattern $name]} {
        set expected north
      }
    }
    if {$edge ne $expected
        || ($edge eq "west" && [$box yMin] < $row_top)
        || ($edge eq "north" && [$box xMax] > $notch_x)} {
      lappend misplaced "$name ($edge)"
    }
  }
  verdict port_sides [expr {[llength $misplaced] == 0}] \
    "$counted ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
}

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

# Flops kept off the chains
if {$scan_exclude_pattern ne ""} {
  set excluded {}
  dict for {k names} $chains {
    foreach name $names {
      if {[regexp $scan_exclude_pattern $name]} {
        lappend excluded $name
      }
    }
  }
  verdict chain_exclusions [expr {[llength $excluded] == 0}] \
    "[llength $excluded] chained flops match '$scan_exclude_pattern' [lrange $excluded 0 4]"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
