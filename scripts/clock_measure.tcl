# Clock tree measurement

source [file join [file dirname [info script]] .. flow lib stage.tcl]

proc progress {message} {
  puts stderr "clock-measure: $message"
}

# Early and late rising arrival at a clock pin in one corner
proc clock_pin_window {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "([get_name $::clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stage_fail "clock-measure: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# Check the inputs
# Hold buffers are traced to the stage that inserted them through the saved stage DEFs.
set hold_stages {cts grt route}
set inputs [list [file join $build_dir final.odb] [file join $build_dir final.spef]]
foreach stage $hold_stages {
  lappend inputs [file join $build_dir $stage.def]
}
foreach block $hardened_blocks {
  foreach corner [list $slow_corner $fast_corner] {
    lappend inputs $macro_corner_liberty($block,$corner)
  }
}
foreach path $inputs {
  if {![file exists $path]} {
    stage_fail "clock-measure: $path is missing"
  }
}

# Load the final layout at both corners on its own parasitics
progress "loading $level final layout"
read_views [list $slow_corner $fast_corner]
read_stage final
apply_tech
read_clocked_constraints $main_mode
foreach corner $view_corners {
  read_spef -corner $corner [file join $build_dir final.spef]
}
set block [design_block]
set dbu [$block getDbUnitsPerMicron]
set clock [lindex [all_clocks] 0]

# Write the tables beside the database
# They go to a part file that is renamed at the end, so that a failed run leaves no tables.
set report_path [file join $build_dir clock_measure.txt]
file delete -force $report_path
set report [open $report_path.part w]
proc out {{line ""}} {
  puts $::report $line
}
out "Clock tree of $level, final layout"

# Walk the tree from the clock port
# Each queue entry holds a net, the number of tree cells above it and the clock gates above it.
# Buffers, inverters and gates count as levels, and a gate's sinks are the registers and macro
# pins behind it.
set port [get_full_name [lindex [get_property $clock sources] 0]]
set port_net [[$block findBTerm $port] getNet]
if {$port_net eq "NULL"} {
  stage_fail "clock-measure: clock port $port drives no net"
}
progress "walking the tree of [get_name $clock] from port $port"
set queue [list [list $port_net 0 {}]]
set tree_nets {}
set tree_cells [dict create]
set gate_level [dict create]
set gate_sinks [dict create]
set register_levels {}
set macro_levels [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net depth gates
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict set macro_levels "$name/[[$iterm getMTerm] getName]" $depth
      foreach gate $gates {
        dict incr gate_sinks $gate
      }
    } elseif {[string match ICG* [$master getName]]} {
      dict set gate_level $name $depth
      dict set gate_sinks $name 0
      lappend queue [list [[$inst getFirstOutput] getNet] [expr {$depth + 1}] [concat $gates [list $name]]]
    } elseif {[$master isSequential]} {
      lappend register_levels $depth
      foreach gate $gates {
        dict incr gate_sinks $gate
      }
    } else {
      dict lappend tree_cells [$master getName] $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] $gates]
        }
      }
    }
  }
}
if {[llength $register_levels] == 0} {
  stage_fail "clock-measure: the walk from $port reached no register"
}
set register_levels [lsort -integer $register_levels]
set tree_cell_count 0
dict for {master names} $tree_cells {
  incr tree_cell_count [llength $names]
}
progress "tree: $tree_cell_count buffers and inverters, [dict size $gate_level] clock gates,\
  [llength $register_levels] registers, [dict size $macro_levels] macro pins"

out
out "Tree cells"
out [format "%-26s %6s" Cell Count]
foreach master [lsort -dictionary [dict keys $tree_cells]] {
  out [format "%-26s %6d" $master [llength [dict get $tree_cells $master]]]
}
out [format "%-26s %6d" total $tree_cell_count]

out
out "Levels from the clock port (buffers, inverters and gates passed)"
out [format "%-26s %6s %6s %6s" Sinks Count Least Most]
out [format "%-26s %6d %6d %6d" registers [llength $register_levels] \
  [lindex $register_levels 0] [lindex $register_levels end]]
set histogram [dict create]
foreach depth $register_levels {
  dict incr histogram $depth
}
dict for {depth count} $histogram {
  out [format "%-26s %6d" "  at level $depth" $count]
}
foreach pin [lsort -dictionary [dict keys $macro_levels]] {
  set depth [dict get $macro_levels $pin]
  out [format "%-26s %6d %6d %6d" $pin 1 $depth $depth]
}

out
out "Clock gates"
out [format "%-60s %6s %6s" Gate Level Sinks]
foreach gate [lsort -dictionary [dict keys $gate_level]] {
  out [format "%-60s %6d %6d" $gate [dict get $gate_level $gate] [dict get $gate_sinks $gate]]
}
out [format "%-60s %6d" "gates" [dict size $gate_level]]

# Measure the routed clock wires by layer
# A segment's box runs half a width past each end, so its centre line is its length less its width.
progress "measuring [llength $tree_nets] clock nets"
set layer_length [dict create]
set via_count 0
set unrouted {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shapes isPatch]} {
      continue
    }
    if {[$shape isVia]} {
      incr via_count
      continue
    }
    set long [expr {max([$shape getDX], [$shape getDY])}]
    set wide [expr {min([$shape getDX], [$shape getDY])}]
    dict incr layer_length [[$shape getTechLayer] getName] [expr {$long - $wide}]
  }
}
if {[dict size $layer_length] == 0} {
  stage_fail "clock-measure: no clock net of $level is routed"
}
out
out "Clock wires, routed"
out [format "%-26s %10s" Layer "Length um"]
set total 0
foreach layer [lsort -dictionary [dict keys $layer_length]] {
  set length [dict get $layer_length $layer]
  incr total $length
  out [format "%-26s %10.1f" $layer [expr {double($length) / $dbu}]]
}
out [format "%-26s %10.1f" total [expr {double($total) / $dbu}]]
out [format "%-26s %10d" vias $via_count]
out [format "%-26s %10d" "nets" [llength $tree_nets]]
out [format "%-26s %10d" "nets without wires" [llength $unrouted]]

# Insertion at the registers
# Midway between early and late, as the clock report and the port budgets read it, and the late
# arrival alone for comparison.
progress "timing [llength $register_levels] register clock pins at $view_corners"
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $mean [lindex $values 0] [lindex $values end]]
}

set register_mean [dict create]
out
out "Insertion at the register clock pins (ps)"
out [format "%-8s %-8s %8s %8s %8s %8s %8s" Corner Reading Pins Mean Least Most Skew]
foreach corner $view_corners {
  set middle {}
  set late {}
  foreach pin $register_pins {
    lassign [clock_pin_window $pin $corner] early arrival
    lappend middle [expr {($early + $arrival) / 2}]
    lappend late $arrival
  }
  foreach reading {midway late} values [list $middle $late] {
    lassign [summary $values] count mean least most
    out [format "%-8s %-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner $reading $count $mean $least $most \
      [expr {$most - $least}]]
  }
  dict set register_mean $corner [lindex [summary $middle] 1]
}

out
out "Macro clock pins, midway (ps)"
out [format "%-60s %8s %8s" Pin {*}$view_corners]
foreach pin [lsort -dictionary [dict keys $macro_levels]] {
  set arrivals {}
  foreach corner $view_corners {
    lassign [clock_pin_window [get_pins $pin] $corner] early late
    set arrival [expr {($early + $late) / 2}]
    lappend arrivals [format %.1f $arrival]
  }
  out [format "%-60s %8s %8s" $pin {*}$arrivals]
}

# Trace each block clock pin back to the tree
# The cells that drive the pin alone are its own branch (delay buffers among them), and the net
# above them is where the shared tree ends.
proc own_branch {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells [$driver getInst]
    set input ""
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set input $other
      }
    }
    set net [$input getNet]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list $cells "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  return [list $cells ""]
}

foreach block_master $hardened_blocks {
  out
  out "Own branch of each $block_master clock pin, midway arrival at each output (ps)"
  out [format "%-16s %-32s %-22s %-6s %9s %9s" Instance Pin Cell Corner "Input" "Output"]
  foreach pin [lsort -dictionary [dict keys $macro_levels]] {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    lassign [own_branch [$inst findITerm [file tail $pin]]] cells branch_pin
    if {$branch_pin eq ""} {
      stage_fail "clock-measure: no tree above $pin"
    }
    set rows [list [list "" $branch_pin "tree"]]
    foreach cell [lreverse $cells] {
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input "[$cell getName]/[[$iterm getMTerm] getName]"
        }
      }
      set output "[$cell getName]/[[[$cell getFirstOutput] getMTerm] getName]"
      lappend rows [list $input $output [[$cell getMaster] getName]]
    }
    lappend rows [list "" $pin "block pin"]
    foreach row $rows {
      lassign $row input output label
      foreach corner $view_corners {
        set arrivals {}
        foreach row_pin [list $input $output] {
          if {$row_pin eq ""} {
            lappend arrivals "-"
          } else {
            lappend arrivals [format %.1f \
              [expr {[tcl::mathop::+ {*}[clock_pin_window [get_pins $row_pin] $corner]] / 2}]]
          }
        }
        out [format "%-16s %-32s %-22s %-6s %9s %9s" [$inst getName] $output $label $corner {*}$arrivals]
      }
    }
  }
}

# Balance with each hardened block
# The block's own insertion is the sharp-edge value of the clock tree paths in its timing view.
proc view_tree_path {liberty kind} {
  set text [file_text $liberty]
  set at [string first "timing_type : $kind" $text]
  if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\(\s*"([^",]+)} $text -> value]} {
    stage_fail "clock-measure: no $kind in $liberty"
  }
  return $value
}

foreach block_master $hardened_blocks {
  out
  out "Balance with $block_master (ps)"
  out [format "%-16s %-6s %9s %9s %9s %9s %9s %9s" Instance Corner "Pin" "Earliest" "Latest" \
    "Pin+late" "Mean" "Over mean"]
  foreach pin [lsort -dictionary [dict keys $macro_levels]] {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach corner $view_corners {
      set liberty $macro_corner_liberty($block_master,$corner)
      set earliest [view_tree_path $liberty min_clock_tree_path]
      set latest [view_tree_path $liberty max_clock_tree_path]
      lassign [clock_pin_window [get_pins $pin] $corner] early late
      set pin_arrival [expr {($early + $late) / 2}]
      set sum [expr {$pin_arrival + $latest}]
      set mean [dict get $register_mean $corner]
      out [format "%-16s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] $corner $pin_arrival \
        $earliest $latest $sum $mean [expr {$sum - $mean}]]
    }
  }
}

# Hold buffers on the worst hold path of every endpoint
# A path's slack without its hold buffers is its slack less their delay from input to output, which
# leaves out the wire that each buffer drives. Endpoints count under ports when their path starts at
# an input port.
progress "reading the worst hold path of every endpoint"
set reference [lindex [at_mean_arrival [get_name $clock]] end]
out
out "Hold at each endpoint's worst path, and without its hold buffers (ps)"
out [format "%-6s %-10s %9s %9s %9s %9s %9s %9s %9s" Corner Start Ends Worst "With" Buffers \
  "Delay" "Short" "Worst"]
out [format "%-6s %-10s %9s %9s %9s %9s %9s %9s %9s" "" "" "" slack buffers unique "a buffer" without without]
set port_paths [dict create]
set hold_buffer_delay [dict create]
set deficits [dict create]
foreach corner $view_corners {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    stage_fail "clock-measure: no hold path at $corner"
  }
  foreach kind {ports registers} {
    dict set ends $kind 0
    dict set worst $kind 1e30
    dict set padded $kind 0
    dict set short $kind 0
    dict set worst_bare $kind 1e30
    dict set buffers $kind [dict create]
  }
  set buffer_delay 0.0
  set buffer_arcs 0
  set launch [lindex [clock_pin_window $reference $corner] 0]
  foreach path $paths {
    set start [get_property $path startpoint]
    set kind registers
    if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
      set kind ports
    }
    set slack [get_property $path slack]
    set bare $slack
    set previous ""
    set count 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set owner [get_full_name [get_property $pin instance]]
      if {[string match hold* $owner] && $previous ne "" && [lindex $previous 0] eq $owner} {
        set delay [expr {$arrival - [lindex $previous 1]}]
        set bare [expr {$bare - $delay}]
        set buffer_delay [expr {$buffer_delay + $delay}]
        incr buffer_arcs
        incr count
        dict set buffers $kind $owner 1
      }
      set previous [list $owner $arrival]
    }
    dict incr ends $kind
    dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    dict set worst_bare $kind [expr {min([dict get $worst_bare $kind], $bare)}]
    if {$count > 0} {
      dict incr padded $kind
    }
    if {$bare < 0} {
      dict incr short $kind
      dict set deficits $corner $kind [get_full_name [get_property $path endpoint]] [expr {-$bare}]
    }
    if {$kind eq "ports"} {
      set capture [lindex [clock_pin_window [get_property $path endpoint_clock_pin] $corner] 1]
      dict set port_paths $corner [get_full_name [get_property $path endpoint]] \
        [list $bare [expr {$capture - $launch}]]
    }
  }
  if {$buffer_arcs == 0 && [dict exists $deficits $corner]} {
    stage_fail "clock-measure: hold is short at $corner, but no hold buffer gives a delay to count in"
  }
  set mean_delay [expr {$buffer_arcs > 0 ? $buffer_delay / $buffer_arcs : 0.0}]
  dict set hold_buffer_delay $corner $mean_delay
  foreach kind {ports registers} {
    out [format "%-6s %-10s %9d %9.1f %9d %9d %9.1f %9d %9.1f" $corner $kind [dict get $ends $kind] \
      [dict get $worst $kind] [dict get $padded $kind] [dict size [dict get $buffers $kind]] $mean_delay \
      [dict get $short $kind] [dict get $worst_bare $kind]]
  }
}

# Hold buffers that would cover every deficit at the present clocks
# Each endpoint needs as many buffers of the corner's mean delay as cover its deficit, and the
# larger count of the two corners covers both.
out
out "Hold buffers that cover every deficit without the present ones"
out [format "%-10s %9s %9s %9s %9s %9s %9s" Start Ends Buffers Ends Buffers Ends Buffers]
set header [list ""]
foreach corner [concat $view_corners both] {
  lappend header $corner $corner
}
out [format "%-10s %9s %9s %9s %9s %9s %9s" {*}$header]
foreach kind {ports registers} {
  set both [dict create]
  set row [list $kind]
  foreach corner $view_corners {
    set delay [dict get $hold_buffer_delay $corner]
    set needed 0
    set ends_short [expr {[dict exists $deficits $corner $kind] ? [dict get $deficits $corner $kind] : {}}]
    dict for {endpoint deficit} $ends_short {
      set count [expr {int(ceil($deficit / $delay))}]
      incr needed $count
      if {![dict exists $both $endpoint] || [dict get $both $endpoint] < $count} {
        dict set both $endpoint $count
      }
    }
    lappend row [dict size $ends_short] $needed
  }
  lappend row [dict size $both] [tcl::mathop::+ 0 {*}[dict values $both]]
  out [format "%-10s %9d %9d %9d %9d %9d %9d" {*}$row]
}

# Deficits of the input endpoints without their hold buffers
# A shorter tree scales the launch and capture clock paths alike, so the gap between the capture
# clock's late arrival and the reference register's early one scales with it, and each deficit
# shrinks by its share of that gap. A higher minimum input delay takes the same amount off every
# deficit.
proc input_needs {scale raise} {
  set needs [dict create]
  foreach corner $::view_corners {
    set delay [dict get $::hold_buffer_delay $corner]
    dict for {endpoint entry} [dict get $::port_paths $corner] {
      lassign $entry bare gap
      set deficit [expr {-($bare + (1.0 - $scale) * $gap + $raise)}]
      if {$deficit <= 0} {
        continue
      }
      if {$delay <= 0} {
        stage_fail "clock-measure: no hold buffer at $corner gives a delay to count deficits in"
      }
      set count [expr {int(ceil($deficit / $delay))}]
      dict set needs $corner $endpoint $count
      if {![dict exists $needs both $endpoint] || [dict get $needs both $endpoint] < $count} {
        dict set needs both $endpoint $count
      }
    }
  }
  return $needs
}

out
out "Input endpoints short of hold without their hold buffers, by deficit (ps)"
out [format "%-6s %-12s %9s %9s %9s" Corner Deficit Ends Buffers "Mean gap"]
foreach corner $view_corners {
  set delay [dict get $hold_buffer_delay $corner]
  set bins [dict create]
  set bin_needs [dict create]
  set bin_gaps [dict create]
  dict for {endpoint entry} [dict get $port_paths $corner] {
    lassign $entry bare gap
    if {$bare >= 0} {
      continue
    }
    set low [expr {5 * int(-$bare / 5)}]
    dict incr bins $low
    dict incr bin_needs $low [expr {int(ceil(-$bare / $delay))}]
    dict set bin_gaps $low [expr {([dict exists $bin_gaps $low] ? [dict get $bin_gaps $low] : 0.0) + $gap}]
  }
  foreach low [lsort -integer [dict keys $bins]] {
    set count [dict get $bins $low]
    out [format "%-6s %-12s %9d %9d %9.1f" $corner "$low to [expr {$low + 5}]" $count \
      [dict get $bin_needs $low] [expr {[dict get $bin_gaps $low] / $count}]]
  }
}

out
out "Input endpoints short of hold with both clock paths scaled and the minimum input delay raised"
out [format "%-6s %-6s %9s %9s %9s %9s %9s %9s" Scale Raise "Ends" "Buffers" "Ends" "Buffers" "Ends" "Buffers"]
set header [list "" "(ps)"]
foreach corner [concat $view_corners both] {
  lappend header $corner $corner
}
out [format "%-6s %-6s %9s %9s %9s %9s %9s %9s" {*}$header]
foreach scale {1.0 0.9 0.8 0.7 0.6 0.5} {
  foreach raise {0 10 20 30} {
    set needs [input_needs $scale $raise]
    set row [list $scale $raise]
    foreach corner [concat $view_corners both] {
      set counts [expr {[dict exists $needs $corner] ? [dict values [dict get $needs $corner]] : {}}]
      lappend row [llength $counts] [tcl::mathop::+ 0 {*}$counts]
    }
    out [format "%-6s %-6s %9d %9d %9d %9d %9d %9d" {*}$row]
  }
}

# Placed cells by kind
# Cell names carry their origin: the flow names port, bus, clock and repair cells by their step.
progress "counting placed cells by kind"
proc def_components {path prefix} {
  set text [file_text $path]
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    stage_fail "clock-measure: no COMPONENTS section in $path"
  }
  set names [dict create]
  foreach {match name} [regexp -all -inline -line "^\\s*- ($prefix\\S*) " [string range $text $start $end]] {
    dict set names $name 1
  }
  return $names
}

set stage_holds [dict create]
foreach stage $hold_stages {
  dict set stage_holds $stage [def_components [file join $build_dir $stage.def] hold]
}

set kinds {
  "port buffers"            {input[0-9]* output[0-9]* *_port[0-9]* scan_out_buffer*}
  "planned bus repeaters"   {drop* trunk_* aligned_drop*}
  "setup repair"            {rebuffer* remap* split* clone*}
  "slew repair"             {load_slew* wire* max_length*}
  "scan enable delay"       {*_delay[0-9]*}
  "ECO hold pads"           {eco_hold_pad*}
}
set clock_cells [dict create]
dict for {master names} $tree_cells {
  foreach name $names {
    dict set clock_cells $name 1
  }
}
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr total
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    dict incr counts "clock tree"
    continue
  }
  if {[dict exists $gate_level $name]} {
    dict incr counts "clock gates"
    continue
  }
  if {[regexp {[.$\\]} $name] || [string match _* $name]} {
    dict incr counts "netlist"
    continue
  }
  if {[string match hold* $name]} {
    set kind "hold repair, finishing"
    foreach stage $hold_stages {
      if {[dict exists $stage_holds $stage $name]} {
        set kind "hold repair, $stage"
        break
      }
    }
    dict incr counts $kind
    continue
  }
  set kind ""
  dict for {label patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set kind $label
        break
      }
    }
    if {$kind ne ""} {
      break
    }
  }
  if {$kind eq ""} {
    set kind "other ([regsub {[0-9_]+$} $name {}])"
  }
  dict incr counts $kind
}
out
out "Placed cells by kind, taps and fill left out"
out [format "%-40s %8s" Kind Cells]
foreach kind [lsort [dict keys $counts]] {
  out [format "%-40s %8d" $kind [dict get $counts $kind]]
}
out [format "%-40s %8d" total $total]

close $report
file rename -force $report_path.part $report_path
progress "tables in $report_path"
