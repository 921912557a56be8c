# Synthesis of one level

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner
source flow/lib/libraries.tcl
source flow/$level/setup.tcl
read_liberty {*}$liberty_files(SS)
foreach macro $level_macros {
    if {$macro ni $hardened_blocks} {
        read_liberty $macro_liberty($macro)
    }
}
read_lef $tech_lef {*}$cell_lefs
source flow/lib/wire_rc.tcl
set_dont_use $dont_use_cells

# Read the sources
# A level sees each block that is hardened on its own as a black box.
set blackboxes [concat {*}[lmap block $hardened_blocks {list -blackbox $block}]]
read_rtl -top $level {*}$blackboxes {*}$argv

# Keep every register as written
# The RTL check of sign-off pairs registers by name, and the scan swap needs the stored value, not its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Build with a late derate 5% above that of layout, to leave room for placement and wires.
set_timing_derate -late 1.10

# Build for the clock
synthesize -stages $out/synth_stages
write_netlist $out/synth.v

# Write the reports
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt

# Summarize cells, flops and area
set cell_count 0
set macro_count 0
set block_count 0
array set flavour_count {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {$area eq ""} {
        incr block_count
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
        incr flavour_count($flavour)
    }
}
set flop_count 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr flop_count
    }
}
set summary [open $out/synth_summary.txt w]
puts $summary "level $level"
puts $summary "cells $cell_count"
puts $summary "flops $flop_count"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macros $macro_count"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "blocks $block_count"
foreach {flavour name} {R rvt L lvt SL slvt} {
    puts $summary "${name}_cells $flavour_count($flavour)"
}
close $summary
puts "synth: $level has $cell_count cells, $flop_count flops, [format %.1f $cell_area] um2 of cells and $macro_count macros"
