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

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
