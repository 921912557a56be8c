# Top settings

# Modes and corners
set main_mode func
set slow_corner SS
set fast_corner FF

# Partition abstract
# The top reads each partition as a hardened block, timed by the slow view of its abstract.
set partition_abstract_dir [file normalize [file join [file dirname [info script]] .. .. build mrg_partition abstract]]
lappend level_macros(mrg_top) mrg_partition
set macro_lef(mrg_partition) [file join $partition_abstract_dir mrg_partition.lef]
set macro_liberty(mrg_partition) [file join $partition_abstract_dir mrg_partition_ss.lib]

# Die and partition row
set site_name asap7sc7p5t
set core_margin 1.08
set macro_grid 0.432
set partition_master mrg_partition
set partition_count 4
set partition_channel 10.0
set partition_lift 4.32
set notch_keepout 10.0

# Delay-line SRAMs
set sram_master fakeregfile_32x46
set sram_count 12
set sram_west_strip 10.0
set sram_channel 20.0
set sram_north_gap 3.0
set sram_south_gap 24.0
set macro_orients {R0 MY}
set macro_halo 2.0

# Middle registers of the row
set middle_band_density 0.5

# Ports
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M5
set west_ports {reply_* cfg_*}
set north_ports {clk rst_n scan_*}
set clock_port clk
set word_port insn_word

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set bump_pitch 50.0

# Scan
set scan_flop_pattern {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$}
set scan_twin_format {SDFHx%s_%s}
set scan_twin_pattern {^SDFHx[0-9]_ASAP7_75t_[A-Z]+$}
set scan_exclude_pattern {}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 6
set scan_chain_limit 500

# Placement
# The setup target after placement is 5% of the 943 ps period, in ps.
set place_density 0.60
set place_setup_target -47

# Setup margins of the estimates
# The worst setup slack of each stage at SS must lie within its margin of the extracted slack
# after routing. Placement has no tree and no route detours, so it gets 5% of the period, the
# tree stage keeps placement's wire estimates, and global routing is held to the 25 ps that the
# correlation check allows.
set place_setup_margin 47
set cts_setup_margin 35
set grt_setup_margin 25
