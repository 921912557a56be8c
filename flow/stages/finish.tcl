# Finishing stage

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join $flow_root scripts clock_report.tcl]

# Load the routed design at both corners
read_views [list $slow_corner $fast_corner]
read_stage route
apply_tech
read_clocked_constraints $main_mode

# Apply the level's ECO
source [file join $level_dir eco.tcl]

# Fill the rows
# Filler cells go last, so that the ECO can still use the gaps.
set filler_cells {}
foreach flavour $threshold_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}
check_supplies
report_cell_counts final
stage_note "hold buffers: [hold_buffer_count]"

# Save the database, DEF and netlist before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [file join $build_dir final.v]

# List the views for the GDS merge
# A hardened level below is taken from its own build, with the macros that stay empty in it. A macro
# without a layout stays an empty cell, which sign-off takes as a black box with its LEF pins.
set handle [open [file join $build_dir final.merge] w]
foreach lef [concat [list $tech_lef] $cell_lefs] {
  puts $handle "lef $lef"
}
foreach flavour $threshold_flavours {
  puts $handle "gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
}
set block_masters {}
foreach inst [[design_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
  }
}
# Write absolute paths, because the merge reads the LEF files from the DEF's folder
foreach macro [lsort -unique $block_masters] {
  puts $handle "lef [file normalize $macro_lef($macro)]"
  if {[info exists macro_gds($macro)]} {
    puts $handle "gds $macro_gds($macro)"
  } elseif {[file exists $platform_dir/gds/$macro.gds]} {
    puts $handle "gds $platform_dir/gds/$macro.gds"
  } elseif {[file exists [file join $flow_root build $macro final.gds]]} {
    puts $handle "gds [file join $flow_root build $macro final.gds]"
    set block_merge [file join $flow_root build $macro final.merge]
    if {[file exists $block_merge]} {
      foreach line [split [file_text $block_merge] \n] {
        if {[lindex $line 0] eq "empty"} {
          puts $handle $line
        }
      }
    }
  } else {
    puts $handle "empty $macro"
  }
}
close $handle

# Extract and time each corner on its own parasitics
# The constraints are read again on the extracted routes, so that the port budgets count from the
# extracted clock arrivals.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
set spef [file join $build_dir final.spef]
write_spef $spef
foreach corner $view_corners {
  read_spef -corner $corner $spef
}
read_clocked_constraints $main_mode
check_constraints final
report_clock_tree final
report_stage_timing final
report_hold_groups final

# Estimate the static drop from the bump sites
# Only a level with bumps of its own has this file, written by its floorplan. The kit gives M8 and M9
# no resistance, so the extraction rules' values are set first.
set bump_file [file join $build_dir bumps.toml]
if {[file exists $bump_file]} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set bump_text [file_text $bump_file]

  # Load each partition copy with its own power
  # A partition's timing view carries no power, so its copies would otherwise draw nothing here.
  foreach inst [[design_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists block_power($master)]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $block_power($master) -corner $slow_corner
    }
  }

  foreach net_name {VDD VSS} volts [list $supply_voltage 0.0] {
    regexp -line "^sources\\.$net_name = (.*)\$" $bump_text -> points
    set vsrc [file join $report_dir $net_name.vsrc]
    set handle [open $vsrc w]
    foreach {match x y} [regexp -all -inline {\["[A-Z0-9]+", ([0-9.]+), ([0-9.]+)\]} $points] {
      puts $handle "$x, $y, $bump_size, $volts"
    }
    close $handle
    analyze_power_grid -net $net_name -corner $slow_corner -vsrc $vsrc \
      -voltage_file [file join $report_dir $net_name.voltage.csv]
  }
}
