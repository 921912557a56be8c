# Partition floorplan

# Find the row site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {[$master getName] eq $macro_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != $slot_count} {
  stage_fail "found [llength $srams] $macro_master macros, expected $slot_count"
}

# Size the core for the target utilization, or take the frozen outline
# The scan swap comes after the floorplan, so its growth is counted here.
set scan_growth [scan_swap_growth]
set used_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$used_area / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {int(round($core_width * $core_aspect / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {[info exists core_rows]} {
  set rows $core_rows
  set sites $core_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
  $core_width $core_height $rows $sites [expr {100.0 * $used_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place one SRAM per slot column
# Even slots stand at the west side of their column, mirrored so their pins face east, and odd slots
# at the east side with their pins facing west. Slots 1 and 2 then stand back to back in the middle,
# slots 0 and 3 at the core edges, and each pair of slots shares one logic channel between its pin edges.
set column_width [expr {$core_width / $slot_count}]
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_y [expr {$core_margin + $sram_south_share * ($core_height - $sram_height)}]
set sram_y [expr {$core_margin + round(($sram_y - $core_margin) / $row_height) * $row_height}]
set pin_strips {}
foreach sram $srams {
  if {![regexp $macro_slot_pattern [$sram getName] -> slot]} {
    stage_fail "no slot number in [$sram getName]"
  }
  set column_x [expr {$core_margin + $slot * $column_width}]
  if {$slot % 2 == 0} {
    set orient MY
    set x [expr {$column_x + $sram_pair_gap / 2}]
    set x [expr {ceil($x / $site_width) * $site_width}]
  } else {
    set orient R0
    set x [expr {$column_x + $column_width - $sram_pair_gap / 2 - $sram_width}]
    set x [expr {floor($x / $site_width) * $site_width}]
  }
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orient
  $sram setPlacementStatus FIRM

  set box [$sram getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$orient eq "R0"} {
    lappend pin_strips [list [expr {$x0 - $macro_halo - $pin_strip_width}] $y0 [expr {$x0 - $macro_halo}] $y1]
  } else {
    lappend pin_strips [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $pin_strip_width}] $y1]
  }
  puts [format "slot %d: %s at %.3f %.3f %s" $slot [$sram getName] $x0 $y0 [$sram getOrient]]
}

# Keep logic off the strip in front of each pin edge
# The blockage is soft, so the legalizer can still put the SRAM inputs' hold buffers there.
foreach strip $pin_strips {
  create_blockage -region $strip -soft
}

# Place ports
# Each slot's instruction word leaves below its own column. Scan ports sit above the strip of their chain.
set north {}
foreach pattern $north_ports {
  foreach port [get_ports $pattern] {
    lappend north [get_name $port]
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set chain_width [expr {$core_width / $scan_chain_count}]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set x0 [expr {$core_margin + $k * $chain_width}]
  set_io_pin_constraint -pin_names [list "$scan_in_port\[$k\]" "$scan_out_port\[$k\]"] \
    -region top:$x0-[expr {$x0 + $chain_width}]
}
for {set slot 0} {$slot < $slot_count} {incr slot} {
  set bits {}
  for {set bit 0} {$bit < $word_bits} {incr bit} {
    lappend bits "$word_port\[[expr {$slot * $word_bits + $bit}]\]"
  }
  set x0 [expr {$core_margin + $slot * $column_width}]
  set_io_pin_constraint -pin_names $bits -region bottom:$x0-[expr {$x0 + $column_width}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Move the clock pin to the middle of the north edge
# The tree's root then stands between the two pairs of slots, and the top reaches every copy's pin
# from the band above the partition row at the same offset. The other pins keep their places, which
# the top's bus plan follows.
set die_top [[$block getDieArea] yMax]
set used {}
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {$found && $y >= $die_top - 1000 && [$bterm getName] ne $clock_port} {
    lappend used $x
  }
}
set track [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]
set middle [expr {round($die_width / 2.0 * $dbu)}]
set clock_x [expr {[lindex $used 0] + round(double($middle - [lindex $used 0]) / $track) * $track}]
for {set step 1} {$clock_x in $used} {incr step} {
  set clock_x [expr {$clock_x + ($step % 2 ? $step : -$step) * $track}]
}
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list [expr {double($clock_x) / $dbu}] $die_height] -force_to_die_boundary

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAM rails on M4 to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_master -orient $macro_orients \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
