# Flat timing across the hierarchy

# Read the library lists first, because they use the name corner for their own loop
source flow/lib/libraries.tcl

set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$corner ni {SS FF}} {
  puts "FLAT: FAIL, corner $corner is not SS or FF"
  exit 1
}
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

# Latest netlist of a level, with its parasitics only where they were extracted from that netlist
proc level_view {level} {
  set name [string toupper $level]
  if {[info exists ::env(${name}_NETLIST)]} {
    set spef ""
    if {[info exists ::env(${name}_SPEF)]} {
      set spef $::env(${name}_SPEF)
    }
    return [list custom $::env(${name}_NETLIST) $spef]
  }
  foreach stage {final route place synth} {
    set netlist build/$level/$stage.v
    if {[file exists $netlist]} {
      set spef build/$level/$stage.spef
      if {![file exists $spef]} {
        set spef ""
      }
      return [list $stage $netlist $spef]
    }
  }
  puts "FLAT: FAIL, no netlist of $level"
  exit 1
}

lassign [level_view mrg_top] top_stage top_netlist top_spef
lassign [level_view mrg_partition] partition_stage partition_netlist partition_spef
puts "FLAT: corner $corner, mode $mode"
puts "FLAT: mrg_top from $top_netlist ($top_stage), parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts "FLAT: mrg_partition from $partition_netlist ($partition_stage), parasitics [expr {$partition_spef eq "" ? "none" : $partition_spef}]"
set estimated [expr {$top_spef eq "" || $partition_spef eq ""}]
if {$estimated} {
  puts "FLAT: ESTIMATED, nets without parasitics count no wire, so these slacks are not sign-off figures"
}

# Read the libraries of one corner
foreach file $liberty_files($corner) {
  read_liberty $file
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  read_liberty $macro_liberty($macro)
}

# Link both levels at the top
puts "FLAT: reading netlists"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design mrg_top

# Read the parasitics, the partition's for each copy
if {$top_spef ne ""} {
  puts "FLAT: reading $top_spef"
  read_spef $top_spef
}
if {$partition_spef ne ""} {
  foreach instance $partitions {
    puts "FLAT: reading $partition_spef for $instance"
    read_spef -path $instance $partition_spef
  }
}

# Constrain the top with propagated clocks
# The top's SDC derates only its own SRAM. Give the template SRAMs the 10% derate of the partition's SDC,
# because their Liberty is typical only.
set ::clock_tree_built 1
set sdc constraints/mrg_top.$mode.sdc
set handle [open $sdc]
set sdc_text [read $handle]
close $handle

# Write a copy of the constraints with the port budgets counted from a given reference
set measured_line {set outside [at_mean_arrival clk]}
if {[string first $measured_line $sdc_text] < 0} {
  puts "FLAT: FAIL, $sdc does not set its port budgets by at_mean_arrival"
  exit 1
}
proc read_flat_constraints {name outside} {
  set path [file join build mrg_top flat_timing_${::corner}_${::mode}_$name.sdc]
  set handle [open $path w]
  puts $handle [string map [list $::measured_line "set outside $outside"] $::sdc_text]
  close $handle
  read_sdc $path
  set_propagated_clock [all_clocks]
}

# Find the top register nearest the mean clock arrival of the top's own registers
# The port budgets count from that mean. In the top's own timing the partitions are blocks and
# take no part in it, while flat their 14,000 registers would move it about 50 ps later. The
# arrivals are measured with the constraints read once without a reference, so that the clock
# port's driving cell and the derates count.
read_flat_constraints measure {[list -clock clk]}
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[string match u_partition_* [get_full_name $cell]] || [string match fake* [get_property $cell ref_name]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
}
if {[dict size $arrivals] == 0} {
  puts "FLAT: FAIL, no clock arrival found at the top's registers"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set reference ""
set nearest ""
dict for {name time} $arrivals {
  if {$nearest eq "" || abs($time - $mean) < $nearest} {
    set nearest [expr {abs($time - $mean)}]
    set reference $name
  }
}
puts [format "FLAT: %d top registers, mean clock arrival %.1f ps, port budgets from %s" \
  [dict size $arrivals] $mean $reference]

# Read the constraints with that register as the budgets' reference
read_flat_constraints timed "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]"
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Collect the pins where paths cross between the levels
set into_partitions {}
set out_of_partitions {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into_partitions $pin
    } else {
      lappend out_of_partitions $pin
    }
  }
}
puts "FLAT: [llength $into_partitions] partition input pins, [llength $out_of_partitions] output pins"

# Summarize the worst path of a group in one line
proc worst_path {label delay args} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts "FLAT: $label $check: no constrained path"
    return ""
  }
  set path [lindex $paths 0]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts [format "FLAT: %s %s: worst slack %.1f ps, from %s to %s" $label $check $slack $from $to]
  return $slack
}

# Report the worst paths overall and across the boundary
# Paths from or to a top port count from a reference register that is chosen by a few ps of
# arrival, so they are reported here and judged by the top's own sign-off timing. The verdict
# takes the paths between registers and macros, both levels' and those that cross between them.
set sequential [all_registers -clock_pins]
set captures [all_registers -data_pins]
set judged {}
foreach delay {max min} {
  worst_path "all paths" $delay
  dict set judged "between registers $delay" [worst_path "between registers" $delay -from $sequential -to $captures]
  worst_path "top to partition" $delay -through $into_partitions -from $sequential -to $captures
  worst_path "partition to top" $delay -through $out_of_partitions -from $sequential -to $captures
}

# Judge the scan enable into the partitions in shift mode
# The enable runs from the top's port to every scan flop and clock gate inside the partitions, and
# the two levels' clocks are offset, so it is timed here with both netlists against the top's shift
# budget. The functional constraints hold it at 0.
set enable_pins [get_pins [lmap instance $partitions {string cat $instance /scan_en}]]
if {$mode eq "shift"} {
  foreach delay {max min} {
    dict set judged "scan enable into partitions $delay" \
      [worst_path "scan enable into partitions" $delay -from [get_ports scan_en] -through $enable_pins]
  }
}

puts "\nFLAT: top to partition, setup"
report_checks -path_delay max -through $into_partitions -fields {slew cap fanout} -digits 1
puts "\nFLAT: top to partition, hold"
report_checks -path_delay min -through $into_partitions -fields {slew cap fanout} -digits 1
puts "\nFLAT: partition to top, setup"
report_checks -path_delay max -through $out_of_partitions -fields {slew cap fanout} -digits 1
puts "\nFLAT: partition to top, hold"
report_checks -path_delay min -through $out_of_partitions -fields {slew cap fanout} -digits 1
puts "\nFLAT: worst endpoints"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_wns
report_tns
report_worst_slack -min

if {$mode eq "shift"} {
  puts "\nFLAT: scan enable into partitions, setup"
  report_checks -path_delay max -from [get_ports scan_en] -through $enable_pins -fields {slew cap fanout} -digits 1
  puts "\nFLAT: scan enable into partitions, hold"
  report_checks -path_delay min -from [get_ports scan_en] -through $enable_pins -fields {slew cap fanout} -digits 1
}

# Judge the worst setup and hold slack of each judged group
# A group without a constrained path fails, like one with a negative slack.
set missed {}
dict for {group slack} $judged {
  if {$slack eq "" || $slack < 0} {
    lappend missed $group
  }
}
set verdict "FLAT: [expr {[llength $missed] ? "FAIL" : "PASS"}], corner $corner, mode $mode"
if {$estimated} {
  append verdict ", estimated"
}
if {[llength $missed]} {
  append verdict ", missed: [join $missed {, }]"
}
puts $verdict
if {[llength $missed]} {
  exit 1
}
