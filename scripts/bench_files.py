#!/usr/bin/env python3
# Bench file list from a design description

import json
import os
import sys

# Print the RTL, the SRAM models, the kit's sequential cells and the bench, one a line
# With --rtl only the design's own sources are printed.
rtl_only = sys.argv[1] == "--rtl"
design = json.load(open(sys.argv[-1]))
if rtl_only:
    for name in design["files"]:
        if not os.path.exists(name):
            sys.exit(f"bench_files: {name} is missing")
        print(name)
    sys.exit(0)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
cells = os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
files = design["files"] + ["sim/fakeram_256x64.v", "sim/fakeregfile_32x46.v", cells] + design["bench"]["files"]
for name in files:
    if not os.path.exists(name):
        sys.exit(f"bench_files: {name} is missing")
    print(name)
