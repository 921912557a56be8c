# Equivalence reference of one level

set level $::env(LEVEL)
set out $::env(OUT_DIR)

# Read the slow corner
source flow/lib/libraries.tcl
source flow/$level/setup.tcl
read_liberty {*}$liberty_files(SS)
foreach macro $level_macros {
    if {$macro ni $hardened_blocks} {
        read_liberty $macro_liberty($macro)
    }
}

# Read the sources
set blackboxes [concat {*}[lmap block $hardened_blocks {list -blackbox $block}]]
read_rtl -top $level {*}$blackboxes {*}$argv

# Drop the scan outputs
# The source ties them low and the stitched chains drive them, so they are compared only in the scan
# shift simulation.
remove_ports $scan_out_port
write_reference -findings $out/reference.findings $out/reference.v
puts "reference: $level written to $out/reference.v"
