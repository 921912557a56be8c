# Equivalence reference of one level

set level $::env(LEVEL)
set out $::env(OUT_DIR)

# Read the slow corner
source flow/lib/libraries.tcl
read_liberty {*}$liberty_files(SS)
foreach macro $level_macros($level) {
    read_liberty $macro_liberty($macro)
}

# Read the sources
if {$level eq "mrg_top"} {
    read_rtl -top mrg_top -blackbox mrg_partition {*}$argv
} else {
    read_rtl -top $level {*}$argv
}

# Drop the scan outputs
# The source ties them low and the stitched chains drive them, so they are compared only in the scan
# shift simulation.
remove_ports scan_out
write_reference -findings $out/reference.findings $out/reference.v
puts "reference: $level written to $out/reference.v"
