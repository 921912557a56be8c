# Chiffchaff-MRG top, ECO 1: the same limits as the level's own, from the specification

kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 12,000 cells; this is a ceiling of twice that
cells = 24000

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

# Cluster replies come from the far side of the pipeline
[[timing.port]]
name = ["reply_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Instruction words go to the adjacent processors
[[timing.port]]
name = ["insn_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Share of the 3% static drop budget; each partition holds the other 1%
[limits]
ir_drop_pct = 2.0

# Signals on M1-M7, power straps up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Delay-line SRAM power
[power]
macro_mw = { fakeregfile_32x46 = 0.6 }

# Sixteen instruction words every cycle, one a slot, with no stall
[[goal]]
figure = "bench_words_per_cycle"
min = 16.0

# Reply port to instruction word port, delay lines at their minimum
[[goal]]
figure = "bench_latency_cycles"
max = 9.0

# Outline set at RTL freeze from the partition row (675.2 by 225.2 um less the notch); the
# figure is the bounding box, and the ceiling is the row with 12 um channels and edges
[[goal]]
figure = "die_area_um2"
max = 156500.0
