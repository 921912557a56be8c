# Technology set-up

set lib_dir [file dirname [info script]]
source $lib_dir/libraries.tcl

# Layer limits of each level
# Signals start on M2 and clock wires on M4, as in the kit. Only the upper limit follows the level.
switch $::env(LEVEL) {
    mrg_partition {
        set top_signal_layer M6
        set top_supply_layer M6
    }
    mrg_top {
        set top_signal_layer M7
        set top_supply_layer M9
    }
    default {
        error "tech.tcl: unknown level $::env(LEVEL)"
    }
}
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Barred cells
set_dont_use $dont_use_cells

# Wire parasitics
source $lib_dir/wire_rc.tcl
