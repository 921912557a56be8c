# Partition settings

# Modes and corners
set main_mode func
set slow_corner SS
set fast_corner FF
set abstract_corners {SS TT FF}

# Core
# The margin is a whole number of rows, sites and M4 and M5 tracks, so rows, tracks and SRAM pins
# line up from the die's corner.
set core_utilization 0.46
set core_aspect 0.5
# The outline was frozen at RTL freeze (156.114 by 80.190 um), and the top is built around it, so the
# core keeps those rows and sites. A later RTL change then moves the utilization, not the outline.
set core_rows 281
set core_sites 2811
set core_margin 2.16
set site_name asap7sc7p5t

# Template SRAMs
# The slot number is read from the generate block in each macro's hierarchical name.
set macro_master fakeram_256x64
set level_macros [list $macro_master]
set hardened_blocks {}
set macro_slot_pattern {g_slot\\?\[([0-9]+)}
set macro_orients {R0 MY}
set macro_halo 2.16
set sram_pair_gap 1.08

# The SRAMs stand a quarter of the spare height above the south edge, which leaves the word registers
# a band below them and the bus register and lane selects three times that above.
set sram_south_share 0.25
set slot_count 4

# Room for hold buffers in front of the SRAM pins
set pin_strip_width 3.24

# Layers
# The partition keeps M7 and above free for the top's wires and mesh.
set top_signal_layer M6
set top_supply_layer M6

# Clock trunks on the two upper layers
# M5 and M6 have less resistance than M4, M6 about half, and carry fewer signals. The nets at the
# registers and SRAMs keep the signal layers.
set clock_layers M5-M6

# Ports
set pin_layer_horizontal M4
set pin_layer_vertical M5
set north_ports {clk rst_n scan_en traffic_enable bus_* cfg_*}
set clock_port clk
set word_port insn_word
set word_bits 192

# Taps
# The kit allows 30 um from any cell to a tap, and 25 leaves room at row ends.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_flop_pattern {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$}
set scan_twin_format {SDFHx%s_%s}
set scan_twin_pattern {^SDFHx[0-9]_ASAP7_75t_[A-Z]+$}
set scan_exclude_pattern {}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 8
set scan_chain_limit 500

# Global routing
# The pin layers keep more room back for the detailed router than the layers above: M2 joins the M1
# pins of neighbouring cells and M3 enters them, while M4 to M6 carry through wires.
set grt_layer_adjustment {M2 0.4 M3 0.3 M4-M6 0.2}

# Placement
# The setup target after placement is 5% of the 943 ps period, in ps.
set place_density 0.60
set place_setup_target -47

# Setup margins of the estimates
# Each stage's worst setup slack at SS, negative or positive, must lie within its margin of the
# extracted slack after routing. WNS alone reads 0 whenever timing is met, so it is not compared.
# Placement has neither the tree's skew nor the detours of the routes, so it gets 5% of the period.
set place_setup_margin 47
# The tree adds its real skew, and the wires are still estimated from the placement.
set cts_setup_margin 35
# The global routes estimate within the 25 ps that the correlation check allows.
set grt_setup_margin 25

# Hold repair stages
# The global routes misjudge the skew between neighbouring scan flops, and hold repaired on them took
# 365 buffers on scan links that the extracted routes did not need. Hold is repaired behind the tree
# and once more on the extracted routes, for the ends under the margin alone.
set grt_repair_hold 0
set route_repair_hold 1
set route_hold_margin 5

# Hold cells
# The kit's hold cells give more delay for their width than buffers. HB1xp67 matches BUFx2 at FF on
# 80% of its width, and HB4xp67 gives 2.6 times its delay on 1.4 times its width, so a port path that
# misses hold by 30 to 45 ps takes one or two cells instead of four or five.
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
