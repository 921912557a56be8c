# Chiffchaff-MRG partition, ECO 1: the same limits as the level's own, from the specification

kind = "block"
kit = "asap7"

# Planned size is 23,000 cells; this is a ceiling of twice that
cells = 46000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Share of the 3% static drop budget; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# Partitions route and strap on M1-M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Action-template SRAM power
[power]
macro_mw = { fakeram_256x64 = 1.5 }

# Outline at 46% utilization of standard cells and SRAMs over the core, set at RTL freeze
# (156.1 by 80.2 um); the bounds allow one point of utilization either way
[[goal]]
figure = "die_area_um2"
min = 12250.0
max = 12800.0
