# Chiffchaff-MRG partition sign-off

include = "signoff/mrg_partition.limits.toml"
design = "designs/mrg_partition.json"

[files]
synth = "build/mrg_partition/synth.v"
def = "build/mrg_partition/final.def"
gds = "build/mrg_partition/final.gds"

# Hand-off abstracts, committed by make update-handoff and rebuilt by make handoff
[[rebuilt]]
committed = "handoff/mrg_partition/mrg_partition.lef"
built = "build/handoff/mrg_partition/mrg_partition.lef"

[[rebuilt]]
committed = "handoff/mrg_partition/mrg_partition_*.lib"
built = "build/handoff/mrg_partition/mrg_partition_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/mrg_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_partition.shift.sdc"]

# Action-template SRAM, with the project's own model
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Delay-line SRAM of the top, which the partition's bench runs in
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# Budgets that the top sets for the partition's pins
[[timing.port]]
name = ["bus_*", "cfg_req_*", "traffic_enable"]
modes = ["func"]
input_ns = [0.025, 0.450]

[[timing.port]]
name = ["bus_*", "cfg_req_*", "traffic_enable"]
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = ["cfg_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["insn_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Response bits that no register field populates
[[allow]]
what = "constant_output"
names = ["cfg_rsp_data[16]", "cfg_rsp_data[17]", "cfg_rsp_data[18]", "cfg_rsp_data[19]", "cfg_rsp_data[20]", "cfg_rsp_data[21]", "cfg_rsp_data[22]", "cfg_rsp_data[23]", "cfg_rsp_data[24]", "cfg_rsp_data[25]", "cfg_rsp_data[26]", "cfg_rsp_data[27]", "cfg_rsp_data[28]", "cfg_rsp_data[29]", "cfg_rsp_data[30]", "cfg_rsp_data[31]", "cfg_rsp_data[62]", "cfg_rsp_data[63]"]
reason = "no partition register has a field in bits 31:16 or 63:62, and the interface specification reads them as 0"

# Own checks, each shown failing on a fault planted in a copy
[[fault]]
name = "scan_ports_on_south_edge"
build = "python3 tests/faults/move_def.py build/mrg_partition/place.def --pins 'scan_(in|out).*' --edge south"
command = "make check-floorplan LEVEL=mrg_partition"
says = "FAIL port_sides"
needs = ["build/mrg_partition/synth.v", "build/mrg_partition/floorplan.odb", "build/mrg_partition/floorplan.def",
         "build/mrg_partition/place.odb", "build/mrg_partition/place.def"]

[[fault]]
name = "scan_links_swapped"
build = "python3 tests/faults/swap_scan_links.py build/mrg_partition/final.v --chains build/mrg_partition/scan_chains.txt"
command = "make scan-shift LEVEL=mrg_partition"
says = "scan-shift: FAIL, 2 of 8 chains"
needs = ["build/mrg_partition/final.v"]

[[fault]]
name = "core_aspect"
patch = "tests/faults/partition_core_aspect.patch"
build = "make finish LEVEL=mrg_partition"
command = "make measure LEVEL=mrg_partition"
says = "measure: FAIL core_aspect"

[[fault]]
name = "doubled_wire_capacitance"
patch = "tests/faults/doubled_wire_capacitance.patch"
command = "make correlate-slack LEVEL=mrg_partition"
says = "CORRELATION FAIL"
needs = ["build/mrg_partition/route.odb"]

[[fault]]
name = "doubled_wire_capacitance_rebuilt"
patch = "tests/faults/doubled_wire_capacitance.patch"
build = "make finish LEVEL=mrg_partition"
command = "make stage-margins LEVEL=mrg_partition"
says = "stage-margins: FAIL"

[[fault]]
name = "carry_gate_held_open"
patch = "tests/faults/carry_gate_held_open.patch"
command = "make gating-check"
says = "GATING FAIL"
