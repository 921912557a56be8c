# Chiffchaff-MRG top-level sign-off

include = "signoff/mrg_top.limits.toml"
design = "designs/mrg_top.json"

[files]
synth = "build/mrg_top/synth.v"
def = "build/mrg_top/final.def"
gds = "build/mrg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_top.shift.sdc"]

# Delay-line SRAM, with the project's own model
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# Action-template SRAM inside each partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Hardened partition, four copies
[[macro]]
name = "mrg_partition"
lef = "build/mrg_partition/abstract/mrg_partition.lef"
gds = "build/mrg_partition/final.gds"
lib = { slow = "build/mrg_partition/abstract/mrg_partition_ss.lib", typical = "build/mrg_partition/abstract/mrg_partition_tt.lib", fast = "build/mrg_partition/abstract/mrg_partition_ff.lib" }

# Reset pin into the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-stage reset_sync"

# The synchronizer stays out of the scan chains, so scan shift sees the same crossing
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is asynchronous at the pin and passes the two-stage reset_sync, whose flops are not scanned"

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Response bits that no register fills
[[allow]]
what = "constant_output"
names = [
    "cfg_out_data[16]", "cfg_out_data[17]", "cfg_out_data[18]", "cfg_out_data[19]", "cfg_out_data[20]", "cfg_out_data[21]",
    "cfg_out_data[22]", "cfg_out_data[23]", "cfg_out_data[24]", "cfg_out_data[25]", "cfg_out_data[26]", "cfg_out_data[27]",
    "cfg_out_data[28]", "cfg_out_data[29]", "cfg_out_data[30]", "cfg_out_data[31]", "cfg_out_data[62]", "cfg_out_data[63]",
]
reason = "no top or partition register has a field in bits 31:16 or 63:62, so the response buffer stores only bits 61:32 and 15:0 and drives these bits with 0"

# Bumps on the M9 mesh, each rail's 50 um apart
# The top's floorplan script writes these points to build/mrg_top/bumps.toml from the straps that
# it builds. Copy them here again whenever the die or the grid changes.
[power]
sources.VDD = [
    ["M9", 19.580, 12.500], ["M9", 19.580, 62.500], ["M9", 19.580, 112.500], ["M9", 19.580, 162.500],
    ["M9", 19.580, 212.500], ["M9", 69.580, 12.500], ["M9", 69.580, 62.500], ["M9", 69.580, 112.500],
    ["M9", 69.580, 162.500], ["M9", 69.580, 212.500], ["M9", 119.580, 12.500], ["M9", 119.580, 62.500],
    ["M9", 119.580, 112.500], ["M9", 119.580, 162.500], ["M9", 119.580, 212.500], ["M9", 169.580, 12.500],
    ["M9", 169.580, 62.500], ["M9", 169.580, 112.500], ["M9", 169.580, 162.500], ["M9", 169.580, 212.500],
    ["M9", 219.580, 12.500], ["M9", 219.580, 62.500], ["M9", 219.580, 112.500], ["M9", 219.580, 162.500],
    ["M9", 219.580, 212.500], ["M9", 269.580, 12.500], ["M9", 269.580, 62.500], ["M9", 269.580, 112.500],
    ["M9", 269.580, 162.500], ["M9", 269.580, 212.500], ["M9", 319.580, 12.500], ["M9", 319.580, 62.500],
    ["M9", 319.580, 112.500], ["M9", 319.580, 162.500], ["M9", 319.580, 212.500], ["M9", 369.580, 12.500],
    ["M9", 369.580, 62.500], ["M9", 369.580, 112.500], ["M9", 369.580, 162.500], ["M9", 369.580, 212.500],
    ["M9", 419.580, 12.500], ["M9", 419.580, 62.500], ["M9", 419.580, 112.500], ["M9", 419.580, 162.500],
    ["M9", 419.580, 212.500], ["M9", 469.580, 12.500], ["M9", 469.580, 62.500], ["M9", 519.580, 12.500],
    ["M9", 519.580, 62.500], ["M9", 569.580, 12.500], ["M9", 569.580, 62.500], ["M9", 619.580, 12.500],
    ["M9", 619.580, 62.500], ["M9", 669.580, 12.500], ["M9", 669.580, 62.500],
]
sources.VSS = [
    ["M9", 7.080, 37.500], ["M9", 7.080, 87.500], ["M9", 7.080, 137.500], ["M9", 7.080, 187.500],
    ["M9", 57.080, 37.500], ["M9", 57.080, 87.500], ["M9", 57.080, 137.500], ["M9", 57.080, 187.500],
    ["M9", 107.080, 37.500], ["M9", 107.080, 87.500], ["M9", 107.080, 137.500], ["M9", 107.080, 187.500],
    ["M9", 157.080, 37.500], ["M9", 157.080, 87.500], ["M9", 157.080, 137.500], ["M9", 157.080, 187.500],
    ["M9", 207.080, 37.500], ["M9", 207.080, 87.500], ["M9", 207.080, 137.500], ["M9", 207.080, 187.500],
    ["M9", 257.080, 37.500], ["M9", 257.080, 87.500], ["M9", 257.080, 137.500], ["M9", 257.080, 187.500],
    ["M9", 307.080, 37.500], ["M9", 307.080, 87.500], ["M9", 307.080, 137.500], ["M9", 307.080, 187.500],
    ["M9", 357.080, 37.500], ["M9", 357.080, 87.500], ["M9", 357.080, 137.500], ["M9", 357.080, 187.500],
    ["M9", 407.080, 37.500], ["M9", 407.080, 87.500], ["M9", 407.080, 137.500], ["M9", 407.080, 187.500],
    ["M9", 457.080, 37.500], ["M9", 457.080, 87.500], ["M9", 507.080, 37.500], ["M9", 507.080, 87.500],
    ["M9", 557.080, 37.500], ["M9", 557.080, 87.500], ["M9", 607.080, 37.500], ["M9", 607.080, 87.500],
    ["M9", 657.080, 37.500], ["M9", 657.080, 87.500],
]
