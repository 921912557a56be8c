# Router hooks

# Keep repairs to the limits that sign-off checks
# The placer and router also buffer nets against crosstalk from switching neighbours, which no
# limit of the block asks for. On the top that added some 13,000 buffers to the buses in global
# routing and filled the band above the partition row.
proc keep_repairs_to_limits {} {
  set_signoff_parts -noise_cures 0
}
