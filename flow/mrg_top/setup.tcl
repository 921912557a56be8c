# Top settings

# Modes and corners
set main_mode func
set slow_corner SS
set fast_corner FF

# Partition abstract
# The top reads each partition as a hardened block, with the partition's own view at each corner.
set partition_master mrg_partition
set hardened_blocks [list $partition_master]
set partition_abstract_dir [file join build $partition_master abstract]
set macro_lef(mrg_partition) [file join $partition_abstract_dir mrg_partition.lef]
set macro_liberty(mrg_partition) [file join $partition_abstract_dir mrg_partition_ss.lib]
foreach corner {SS TT FF} {
  set macro_corner_liberty(mrg_partition,$corner) \
    [file join $partition_abstract_dir mrg_partition_[string tolower $corner].lib]
}

# Die and partition row
set site_name asap7sc7p5t
set core_margin 1.08
set macro_grid 0.432
set partition_count 4
set partition_channel 10.0
set partition_lift 4.32
set notch_keepout 10.0

# Delay-line SRAMs
set sram_master fakeregfile_32x46
set sram_count 12
# The columns stand one grid step east of the strip's first grid point, so that the pin edge of each
# column falls at the start of a global routing cell, not inside one that the SRAM mostly covers.
set sram_west_strip 10.5
set sram_channel 20.0
set sram_north_gap 3.0
# Nets that cross a column on M2 and M4 pass between its SRAMs. Starting the columns 16 um above the
# partition row leaves about 3.5 um between neighbours.
set sram_south_gap 16.0
set macro_orients {R0 MY}
set macro_halo 2.0
set level_macros [list $sram_master $partition_master]

# Middle registers of the row
# The spine registers stand 30 um above the partition row, clear of the strip under the notch that
# the trunks to the partitions fill, and the configuration branch registers stand above them. Each
# register keeps its sites clear of the core straps, whose via stacks take horizontal tracks.
set middle_band_density 0.35
set spine_band_lift 30.0
set branch_band_gap 0.27
set strap_clearance 0.3

# Bus plan
# Each partition input of the shared buses is driven by a drop buffer above its pin, in a row of its
# own bit, and each bit's trunk is repeated at the inner partitions toward the outer ones (about
# 170 um, the optimum spacing of strong buffers on M6 at SS). The router chooses the aligned bus's
# layers: held to M6 and M7, its 552 bits overfilled M6 in the spine band.
set bus_drop_cell BUFx2_ASAP7_75t_R
set bus_trunk_cell BUFx6f_ASAP7_75t_R

# The aligned bus's drop buffers stand 57 rows above the branch band, in open core
set aligned_drop_lift 15.39

# Layers
# M8 and M9 carry only the supply mesh.
set top_signal_layer M7
set top_supply_layer M9

# Clock trunks on the two upper signal layers
# The partition clock trunk runs about 400 um, and M6 and M7 have the least resistance per um. The
# nets at the registers, SRAMs and partition pins keep the signal layers.
set clock_layers M6-M7

# Ports
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M5
set west_ports {reply_* cfg_*}
set north_ports {clk rst_n scan_*}
set clock_port clk
set clock_port_offset 40.0
set word_port insn_word
# The word outputs are driven by partition pins across the row, so each gets a buffer that repair
# keeps (signoff's electrical check wants one at every port).
set buffer_output_ports 1

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# The core's M5 straps carry only the top's own cells, so they repeat at 10.8 um, and the SRAM grid's
# M6 straps at 2.688 um. Both leave tracks for the buses that the denser straps took, and the static
# drop stays under 2% at the delay-line SRAMs.
set core_strap_pitch 10.8
set core_strap_offset 0.3
set core_strap_pair 0.312
set sram_strap_pitch 2.688
# Bumps sit 50 um apart on each rail, with pads of 16 um. The M8 and M9 straps are as wide as the
# layers allow, and the finishing stage feeds its drop estimate at each point under a pad over a
# square of the strap width.
set bump_pitch 50.0
set bump_pad 16.0
set mesh_width 2.0
set bump_size $mesh_width
set supply_voltage 0.63
# Workload power of one partition copy, its four SRAMs included, from the partition's sign-off run
# p09. The drop estimate draws it at each copy's supply pins.
set block_power(mrg_partition) 0.0252

# Scan
set scan_flop_pattern {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$}
set scan_twin_format {SDFHx%s_%s}
set scan_twin_pattern {^SDFHx[0-9]_ASAP7_75t_[A-Z]+$}
# The reset synchronizer stays off the chains, so that no chain ends on its first stage.
set scan_exclude_pattern {^u_reset_sync\.}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 6
set scan_chain_limit 500

# Shift mode is not timed in the layout stages. Sign-off timing of the routed top found the
# enable up to 44 ps short of hold in shift mode on the flops nearest its port, at every corner.
# Seven buffers behind the port buffer cover that, and shift setup has over 2 ns to spare.
set scan_enable_delay_buffers 7
set scan_enable_delay_cell BUFx2_ASAP7_75t_R

# Placement
# The setup target after placement is 5% of the 943 ps period, in ps. Utilization is read over
# the rows, because the partitions and SRAMs cover most of the notched core.
set place_density 0.35
# Before the tree is built, setup is timed with the 28 ps of uncertainty and 50 ps for the skew and
# latency spread that the tree adds to the worst paths (ports and the decoder's registers).
set place_setup_uncertainty 78
set place_setup_target -47
set place_repair_setup 1
set utilization_over_rows 1

# Setup margins of the estimates
# The worst setup slack of each stage at SS must lie within its margin of the extracted slack
# after routing. Placement has no tree and no route detours, so it gets 5% of the period, the
# tree stage keeps placement's wire estimates, and global routing is held to the 25 ps that the
# correlation check allows.
set place_setup_margin 47
set cts_setup_margin 35
set grt_setup_margin 25

# Hold margins
# The global routes put the register tree 50 ps later at SS and 30 ps more skewed than extraction
# after detailed routing did. Hold repaired on them added about 4,000 buffers on the ports that the
# routed design did not need. Hold is repaired behind the clock tree, and once more on the
# extracted routes, where the skew between gated branches left a few scan links up to 12 ps short
# at FF. That second repair takes only the ends under its margin, about a dozen.
# With grt_repair_hold at 0 the global-route stage runs no hold repair of its own, but its setup
# repair still mends the hold misses that it finds on the global routes. It did so in three rounds,
# the last stopped at the repair's buffer limit, and added 1,095 hold buffers in release 1.1 (run p19).
set grt_repair_hold 0
set route_repair_hold 1
# Setup is repaired once more on the extracted routes, because the spine and hop wires of up to 480
# um came out up to 90 ps slower than their global-route estimate after a partition change. The
# response wires from the far partition, routed on M2 and M3 behind small inverters, came out 96 ps
# slower (run p23), so every end under 75 ps is taken, which keeps the global-route stage within
# its margin of the extracted slack. Two or three ends lie there.
set route_repair_setup 1
set route_setup_margin 75
set route_hold_margin 6

# Input hold on the extracted routes
# Sign-off's own extraction read hold from an input at FF 6 ps lower than the flow's session of FF
# alone (run p17, scan_in[4], -2.9 ps against +3.1 ps). Hold from the inputs is repaired with their
# minimum delay lowered by that much.
set input_hold_allowance 6
set reset_port rst_n
# The scan inputs that feed the partitions meet hold at partition pins at the ends of the clock H,
# whose long M6 and M7 wires sign-off reads 18 ps slower at FF than the flow (run p21,
# u_partition_3/clk 193.8 against 175.4 ps). Sign-off read scan_in[34] 13.7 ps below the flow
# there, so the scan inputs take an allowance of 14 ps.
set scan_input_hold_allowance 14

# Hold cells
# The kit's hold cells give more delay for their width than buffers. HB1xp67 matches BUFx2 at FF on
# 80% of its width, and HB4xp67 gives 2.6 times its delay on 1.4 times its width, so a port path that
# misses hold by 30 to 45 ps takes one or two cells instead of four or five.
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# Slow port buffers
# The reply and configuration inputs miss hold at FF by 30 to 45 ps against the mean arrival before
# repair, and have about 400 ps of setup to spare. Their port buffers become the largest hold cell
# ahead of hold repair, which takes up about 20 ps of each miss without another cell. Only a buffer
# that drives one register within 25 um is changed, because the cell's weak drive slows a longer
# wire by up to 150 ps at SS.
set slow_input_ports {reply_* cfg_in_data*}
set slow_input_buffer HB4xp67_ASAP7_75t_R
set slow_input_reach 25.0
