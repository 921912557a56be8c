# Technology set-up

set lib_dir [file dirname [info script]]
source $lib_dir/libraries.tcl

# Layer limits
# Signals start on M2 and clock trunks on M4, as in the kit, unless the level gives its clock
# layers. Each level sets the upper limits.
foreach name {top_signal_layer top_supply_layer} {
    if {![info exists $name]} {
        error "tech.tcl: the level's setup sets no $name"
    }
}
if {![info exists clock_layers]} {
    set clock_layers M4-$top_signal_layer
}
set_routing_layers -signal M2-$top_signal_layer -clock $clock_layers

# Barred cells
set_dont_use $dont_use_cells

# Wire parasitics
source $lib_dir/wire_rc.tcl
