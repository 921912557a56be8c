# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Find the partitions and delay-line SRAMs
# Both lists are sorted by name, which orders partitions west to east and SRAMs by cluster.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {$master_name eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $partitions] != $partition_count || [llength $srams] != $sram_count} {
  stage_fail "found [llength $partitions] partitions and [llength $srams] SRAMs"
}

set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
puts [format "partition %.3f x %.3f um, SRAM %.3f x %.3f um" \
  $partition_width $partition_height $sram_width $sram_height]

# Size the die from the partition row
# Edges and macro corners sit on a 0.432 um grid, the least common step of the sites and of
# the M3 to M5 tracks, so that the pins of every partition copy land on tracks.
set partition_pitch [snap_up [expr {$partition_width + $partition_channel}] $macro_grid]
set row_width [expr {($partition_count - 1) * $partition_pitch + $partition_width}]
set die_width [snap_up [expr {$row_width + 2 * $partition_channel}] $macro_grid]
set die_height [snap [expr {$die_width / 3.0}] 0.54]
set notch_width [snap [expr {$die_width / 3.0}] $macro_grid]
set notch_height [expr {$die_height / 2.0}]
set notch_x [expr {$die_width - $notch_width}]
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um, channels %.3f um" $die_width $die_height \
  $notch_width $notch_height [expr {$partition_pitch - $partition_width}]]

# Make the die a rectangle less its northeast notch
set inner_x [expr {$notch_x - $core_margin}]
set inner_y [expr {$notch_height - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width 0 $die_width $notch_height $notch_x $notch_height $notch_x $die_height 0 $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_margin $core_right $inner_y \
    $inner_x $inner_y $inner_x $core_top $core_margin $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Block the notch on every layer
set notch_box [lmap value [list $notch_x $notch_height $die_width $die_height] {expr {round($value * $dbu)}}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Place the partition row along the south edge
# The lift leaves room under the row for the instruction-word port buffers.
set x [snap [expr {($die_width - $row_width) / 2.0}] $macro_grid]
set partition_top [expr {$partition_lift + $partition_height}]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x $partition_lift] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  set x [expr {$x + $partition_pitch}]
}

# Place the delay-line SRAMs in two facing columns
# Even clusters stand in the west column, mirrored so that their pins face east, and odd clusters
# in the east column, so that each stretch of the channel holds the registers of two clusters.
set west_x [snap [expr {$core_margin + $sram_west_strip}] $macro_grid]
set east_x [snap [expr {$west_x + $sram_width + $sram_channel}] $macro_grid]
set column_top [expr {$core_top - $sram_north_gap}]
set column_bottom [expr {$partition_top + $sram_south_gap}]
set levels [expr {$sram_count / 2}]
set sram_pitch [expr {floor(($column_top - $column_bottom) / $levels / 0.096) * 0.096}]
set cluster 0
foreach sram $srams {
  set level [expr {$cluster / 2}]
  set y [expr {floor(($column_top - $sram_height - $level * $sram_pitch) / 0.096) * 0.096}]
  if {$cluster % 2 == 0} {
    place_macro -macro_name [$sram getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$sram getName] -location [list $east_x $y] -orientation R0 -exact
  }
  $sram setPlacementStatus FIRM
  incr cluster
}
puts [format "SRAM columns at x %.3f and %.3f um, %.3f um apart vertically" $west_x $east_x $sram_pitch]

# Follow a net through buffers and inverters to a pin of a partition
proc partition_pin_on {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] ne $::partition_master} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [partition_pin_on [$input getNet]]
        }
      }
    }
  }
  return ""
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Place each instruction-word pin right below the partition pin that drives it
# Each pin is snapped to its track, which the placer reports once a pin, so that report is muted.
suppress_message PPL 70
set word_pins 0
foreach bterm [$block getBTerms] {
  if {![string match $word_port* [$bterm getName]]} {
    continue
  }
  set iterm [partition_pin_on [$bterm getNet]]
  if {$iterm eq ""} {
    stage_fail "[$bterm getName] is not driven by a partition"
  }
  place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
    -location [list [pin_x $iterm] 0] -force_to_die_boundary
  incr word_pins
}
unsuppress_message PPL 70
puts "$word_pins instruction-word pins on the south edge"

# Place the clock pin west of the middle of the partition row
# The clock runs down to the band above the row and splits there to the four partition pins, which
# stand at the middle of each copy's north edge, and a second trunk runs west to the delay-line
# SRAMs, which must lead the registers by 70 ps at FF. The offset shares the port's distance between
# the two trunks. The pin stays west of the notch.
set clock_x 0.0
foreach partition $partitions {
  set clock_x [expr {$clock_x + [pin_x [$partition findITerm $clock_port]] / $partition_count}]
}
set clock_x [expr {min($clock_x - $clock_port_offset, $notch_x - $notch_keepout)}]
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list $clock_x $die_height] -force_to_die_boundary

# Find the scan ports of the chains of partitions under the notch
# A partition under the notch has no north edge above it, so its chains leave on the east edge
# below the notch, next to the partition, instead of running west under the notch to the north edge.
set east_scan_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match $scan_in_port* $name] && ![string match $scan_out_port* $name]} {
    continue
  }
  set iterm [partition_pin_on [$bterm getNet]]
  if {$iterm ne "" && [microns [[[$iterm getInst] getBBox] xMin]] >= $notch_x} {
    lappend east_scan_ports $name
  }
}
puts "[llength $east_scan_ports] scan ports on the east edge"

# Place the other ports by edge
set west [get_ports $west_ports]
set north {}
set east {}
foreach port [get_ports [lsearch -all -inline -not -exact $north_ports $clock_port]] {
  if {[get_full_name $port] in $east_scan_ports} {
    lappend east $port
  } else {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names $west -region left:[expr {$partition_top + 2.0}]-$core_top
set_io_pin_constraint -pin_names $north -region top:$core_margin-[expr {$notch_x - $notch_keepout}]
if {[llength $east]} {
  set_io_pin_constraint -pin_names $east -region right:$core_margin-[expr {$notch_height - $notch_keepout}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Find the registers that drive a partition input
proc driving_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driving_register [$input getNet]]
      }
    }
  }
  return {}
}

# Find the registers that a partition output reaches through logic
proc loaded_registers {net {depth 8}} {
  set registers {}
  if {$depth == 0} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers $inst
    } elseif {![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[loaded_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $registers
}

# Place the registers shared by every partition in a band at the middle of the row
# Such a register drives or takes the same pin on all four copies, so its best place lies midway
# between the outer two, above the span of those pins. Each register stands above the middle of
# its pin's four copies, on a site of its own, and stays there. Registers in a placement region
# would draw the repair buffers of their nets into it too.
proc middle_band {name patterns bottom} {
  set targets [dict create]
  set served [dict create]
  set low 1e9
  set high -1e9
  set west_x [microns [[[lindex $::partitions 0] getBBox] xMin]]
  set east_x [microns [[[lindex $::partitions end] getBBox] xMin]]
  set middle [expr {($west_x + $east_x) / 2.0}]
  foreach partition $::partitions {
    set partition_x [microns [[$partition getBBox] xMin]]
    foreach iterm [$partition getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          set wanted 1
        }
      }
      if {!$wanted || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set found [driving_register [$iterm getNet]]
      } else {
        set found [loaded_registers [$iterm getNet]]
      }
      set offset [expr {[pin_x $iterm] - $partition_x}]
      foreach register $found {
        dict lappend targets [$register getName] $offset
        dict set served [$register getName] [$partition getName] 1
      }
      if {[llength $found] > 0} {
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
      }
    }
  }

  # Keep only the registers that every partition shares
  set entries {}
  dict for {register_name partition_names} $served {
    if {[dict size $partition_names] == [llength $::partitions]} {
      set offsets [dict get $targets $register_name]
      set target [expr {$middle + [::tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      lappend entries [list $target $register_name]
    }
  }
  if {[llength $entries] == 0} {
    stage_fail "no registers are shared by the $name pins of every partition"
  }

  # Spread the registers over as many rows as their pitch needs, each at the free site nearest
  # east of its target in the row with the most room there. Tap cells keep their sites.
  set x0 [expr {$middle + $low}]
  set x1 [expr {$middle + $high}]
  set site_width 0.054
  set row_height 0.27
  set widths [dict create]
  set total 0.0
  foreach entry $entries {
    set register [$::block findInst [lindex $entry 1]]
    set master [$register getMaster]
    set twin [[ord::get_db] findMaster [scan_twin_name [$master getName]]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    dict set widths [lindex $entry 1] [microns [$master getWidth]]
    set total [expr {$total + [microns [$master getWidth]] / $::middle_band_density}]
  }
  set row_count [expr {int(ceil($total / ($x1 - $x0)))}]
  set rows {}
  set taps {}
  for {set index 0} {$index < $row_count} {incr index} {
    set y [expr {$bottom + $index * $row_height}]
    set core_row ""
    foreach candidate [$::block getRows] {
      if {abs([microns [lindex [$candidate getOrigin] 1]] - $y) < 1e-3} {
        set core_row $candidate
      }
    }
    if {$core_row eq ""} {
      stage_fail "no row at y $y for the $name band"
    }
    lappend rows $core_row
    set blocked {}
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ne "NONE" && abs([microns [$box yMin]] - $y) < 1e-3} {
        lappend blocked [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
    for {set strap [expr {$::core_margin + $::core_strap_offset}]} {$strap < $x1 + 1.0} \
        {set strap [expr {$strap + $::core_strap_pitch}]} {
      if {$strap > $x0 - 1.0} {
        lappend blocked [list [expr {$strap - $::strap_clearance}] \
          [expr {$strap + $::core_strap_pair + $::strap_clearance}]]
      }
    }
    lappend taps $blocked
  }
  set row_ends [lrepeat $row_count $x0]
  set placed 0
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry target register_name
    set width [dict get $widths $register_name]
    set pitch [snap_up [expr {$width / $::middle_band_density}] $site_width]
    set wanted [snap [expr {max($x0, $target - $width / 2.0)}] $site_width]
    set best ""
    for {set index 0} {$index < $row_count} {incr index} {
      set x [expr {max($wanted, [lindex $row_ends $index])}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [lindex $taps $index] {
          lassign $span low_x high_x
          if {$x < $high_x - 1e-6 && $x + $width > $low_x + 1e-6} {
            set x [snap_up $high_x $site_width]
            set moved 1
          }
        }
      }
      if {$best eq "" || $x < [lindex $best 1] - 1e-6} {
        set best [list $index $x]
      }
    }
    lassign $best index x
    lset row_ends $index [expr {$x + $pitch}]
    set register [$::block findInst $register_name]
    $register setOrient [[lindex $rows $index] getOrient]
    $register setLocation [expr {round($x * $::dbu)}] [expr {round(($bottom + $index * $row_height) * $::dbu)}]
    $register setPlacementStatus FIRM
    incr placed
  }
  set top [expr {$bottom + $row_count * $row_height}]
  puts [format "%s band %.1f %.1f %.1f %.1f um, %d registers in %d rows, east end %.1f um" $name $x0 \
    $bottom $x1 $top $placed $row_count [::tcl::mathfunc::max {*}$row_ends]]
  return $top
}

# Insert well taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the shared registers between the taps
set band_bottom [expr {$core_margin + [snap_up [expr {$partition_top + $spine_band_lift - $core_margin}] 0.27]}]
set band_top [middle_band spine {bus_*} $band_bottom]
set branch_top [middle_band branch {cfg_req_* cfg_rsp_* traffic_enable} [expr {$band_top + $branch_band_gap}]]

# Drop each partition input of the shared buses through a buffer above its pin
# The buffers of one bit stand in the same row over every partition copy, so the bit's trunk runs
# at that height, and the bits take the rows of the strip below the notch in turn. Without them
# every trunk would follow the pins along the partitions' edge.
proc row_spans {y} {
  set spans {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "NONE" && [microns [$box yMin]] < $y + 0.26 && [microns [$box yMax]] > $y + 0.01} {
      lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  return $spans
}

proc free_x {spans x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if {$x < $high - 1e-6 && $x + $width > $low + 1e-6} {
        set x [snap_up $high 0.054]
        set moved 1
      }
    }
  }
  return $x
}

# Insert a buffer before some load pins on a free site of a row, and keep it there
proc planned_buffer {cell pins x row name {bottom ""}} {
  upvar #0 planned_rows rows
  if {$bottom eq ""} {
    set bottom $::drop_bottom
  }
  set y [expr {$bottom + $row * 0.27}]
  set width [microns [[[ord::get_db] findMaster $cell] getWidth]]
  set key [format %.3f $y]
  if {![dict exists $rows $key]} {
    dict set rows $key [row_spans $y]
  }
  set x [snap [expr {$x - $width / 2.0}] 0.054]
  if {$y + 0.27 > $::column_bottom - $::macro_halo && $x < $::east_x + $::sram_width + $::macro_halo} {
    set x [snap_up [expr {$::east_x + $::sram_width + $::macro_halo}] 0.054]
  }
  set x [free_x [dict get $rows $key] $x $width]
  dict lappend rows $key [list $x [expr {$x + $width}]]
  set core_row ""
  foreach candidate [$::block getRows] {
    if {abs([microns [lindex [$candidate getOrigin] 1]] - $y) < 1e-3} {
      set core_row $candidate
    }
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set inst [$::block findInst [get_full_name $buffer]]
  $inst setOrient [$core_row getOrient]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::planned_buffers $inst
  return $inst
}

proc bus_drops {patterns row_count cell trunk_cell} {
  set loads {}
  set names {}
  foreach partition $::partitions {
    foreach iterm [$partition getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          lappend loads [list $pin_name [$partition getName] [pin_x $iterm]]
          lappend names $pin_name
          break
        }
      }
    }
  }
  set names [lsort -unique -dictionary $names]
  set rank [dict create]
  foreach name $names {
    dict set rank $name [dict size $rank]
  }
  set drops [dict create]
  foreach load [lsort -real -index 2 $loads] {
    lassign $load pin_name partition_name x
    set row [expr {[dict get $rank $pin_name] % $row_count}]
    set inst [planned_buffer $cell [get_pins $partition_name/$pin_name] $x $row drop]
    dict set drops $pin_name $partition_name [list $inst $row [microns [[$inst getBBox] xMin]]]
  }

  # Repeat each bit's trunk at the drops of the inner partitions toward the outer ones
  # The shared register drives the inner drops and two repeaters, each about 170 um from the
  # outer drop that it drives, which is the optimum spacing of strong buffers on M6 at SS.
  set repeaters 0
  if {$trunk_cell ne ""} {
    set first [[lindex $::partitions 0] getName]
    set second [[lindex $::partitions 1] getName]
    set third [[lindex $::partitions end-1] getName]
    set last [[lindex $::partitions end] getName]
    dict for {pin_name copies} $drops {
      if {[dict size $copies] != [llength $::partitions]} {
        continue
      }
      foreach {outer inner side} [list $first $second west $last $third east] {
        lassign [dict get $copies $outer] drop row
        lassign [dict get $copies $inner] inner_drop inner_row inner_x
        planned_buffer $trunk_cell [list [get_pins [$drop getName]/A]] $inner_x $row trunk_$side
        incr repeaters
      }
    }
  }
  foreach inst $::planned_buffers {
    $inst setDoNotTouch 1
  }
  puts [format "bus drops: %d drops and %d trunk repeaters for %d pins in %d rows from %.2f um" \
    [llength $loads] $repeaters [llength $names] $row_count $::drop_bottom]
}

set drop_bottom [expr {$core_margin + [snap_up [expr {$partition_top + $macro_halo - $core_margin}] 0.27]}]
set drop_rows [expr {int(floor(($inner_y - $macro_halo - $drop_bottom) / 0.27))}]
set planned_rows [dict create]
set planned_buffers {}
bus_drops {bus_* cfg_req_* traffic_enable} $drop_rows $bus_drop_cell $bus_trunk_cell

# Take the aligned bus into the spine band from above
# The aligned bus arrives from the west at about the band's height. Without a plan, each bit's last
# repeater stood west of the band, and 552 final wires ran east along the band's own rows to their
# registers, where they overfilled its horizontal tracks. Each spine register's input gets a buffer
# in free rows above the bands, at the register's x, so the bus runs east above the bands and drops
# into them. Neighbouring registers take the rows in turn.
proc aligned_drops {bottom cell} {
  set registers {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DFF*" u_spine.*] -filter "name == D"] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    lappend registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [get_full_name $pin]]
  }
  set width [microns [[[ord::get_db] findMaster $cell] getWidth]]
  set xs [lmap register $registers {lindex $register 0}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $width}]
  set row_count [expr {int(ceil([llength $registers] * $width / $::middle_band_density / $span))}]
  set index 0
  foreach register [lsort -real -index 0 $registers] {
    lassign $register x pin_name
    planned_buffer $cell [get_pins $pin_name] $x [expr {$index % $row_count}] aligned_drop $bottom
    incr index
  }
  foreach inst $::planned_buffers {
    $inst setDoNotTouch 1
  }
  puts [format "aligned drops: %d buffers in %d rows from %.2f um" $index $row_count $bottom]
}
aligned_drops [expr {$branch_top + $aligned_drop_lift}] $bus_drop_cell

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails and lower straps for the top's own cells
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# Build the upper mesh over the whole die
# M6 and M8 both run east-west, so M7 straps carry the current between them. Each delay-line SRAM
# draws about 8 mA in 6 by 17 um, and with M7 at 10.8 um and M8 and M9 pairs at 25 um the SRAMs
# dropped 10.7% in the first whole sign-off. M8 and M9 carry no signals, so their pairs repeat at
# an eighth of the bump pitch at the layers' widest strap, and M7 at a quarter of its old pitch.
# The cut pitches keep the default via arrays within the V6 and V8 spacing rules.
set mesh_pitch [expr {$bump_pitch / 8.0}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.7
# An offset of 1 um keeps every M8 strap whole. With 6 um, a strap in the rows below the partitions
# was cut to 1 um and broke M8 spacing to its neighbour.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the SRAM rails on M4 with denser M5 and M6
# The core straps cross each SRAM about once per net, which left its rails the worst drop of the grid.
# The grid's halo is narrower than the row keep-out, so that the core straps still reach the rails
# of the rows just beyond the SRAM's ends.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master -orient $macro_orients \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.24 -pitch 1.44 -offset 0.36
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.384 -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the partition straps on M6 to the M7 straps
define_pdn_grid -name partition -voltage_domains Core -macro -cells $partition_master -orient R0
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# Write the bump sites as power sources
# Each rail has a bump every bump pitch along one in eight of its M9 straps. The ground bumps sit
# half a pitch north of the power bumps. A bump's pad covers a square of bump_pad, so it feeds every
# strap of its net under the pad, at points a strap width apart along each.
set sources {}
foreach net_name {VDD VSS} shift {0.25 0.75} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [microns [$wire yMin]] [microns [$wire yMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set first_x [lindex $straps 0 0]
  set points {}
  set bumps 0
  foreach strap $straps {
    lassign $strap x low high
    if {round(($x - $first_x) / $mesh_pitch) % round($bump_pitch / $mesh_pitch) != 0} {
      continue
    }
    for {set y [expr {$shift * $bump_pitch}]} {$y < $high - 1.0} {set y [expr {$y + $bump_pitch}]} {
      if {$y <= $low + 1.0} {
        continue
      }
      incr bumps
      foreach under $straps {
        lassign $under under_x under_low under_high
        if {abs($under_x - $x) > ($bump_pad - $mesh_width) / 2.0} {
          continue
        }
        set step [expr {$bump_pad / round($bump_pad / $mesh_width)}]
        for {set along [expr {$y - ($bump_pad - $step) / 2.0}]} {$along < $y + $bump_pad / 2.0} {set along [expr {$along + $step}]} {
          if {$along > $under_low + $step / 2.0 && $along < $under_high - $step / 2.0} {
            lappend points [format {["M9", %.3f, %.3f]} $under_x $along]
          }
        }
      }
    }
  }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
  puts "$bumps $net_name bumps on M9, fed at [llength $points] points"
}
set handle [open [file join $build_dir bumps.toml] w]
puts $handle "\[power\]"
puts $handle [join $sources \n]
close $handle
