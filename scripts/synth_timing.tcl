# Timing of a synthesized netlist

set level $::env(LEVEL)
set mode $::env(MODE)

# Slow corner
source flow/lib/libraries.tcl
source flow/$level/setup.tcl
foreach file $liberty_files(SS) {
    read_liberty $file
}
foreach macro $level_macros {
    if {$macro ni $hardened_blocks} {
        read_liberty $macro_liberty($macro)
    }
}

# Netlist and constraints
read_verilog build/$level/synth.v
link_design $level
read_sdc constraints/$level.$mode.sdc

# Report
puts "timing: $level in mode $mode, ideal clock, no wires"
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min
report_wns
report_tns
report_worst_slack -min
