# Router hooks

# Keep repairs to the limits that sign-off checks
# The placer and router also buffer nets against crosstalk from switching neighbours, which no
# limit of the block asks for. On the top that added some 13,000 buffers to the buses in global
# routing and filled the band above the partition row.
proc keep_repairs_to_limits {} {
  set_signoff_parts -noise_cures 0
}

# Keep nets to a range of layers
# The range holds from global through detailed routing, and nets behind buffers that repair adds
# take it over. OpenROAD gives a layer range to all nets alone.
proc keep_nets_on_layers {nets layers} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $layers {*}$nets
  }
}
