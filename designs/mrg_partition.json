{
  "top": "mrg_partition",
  "files": [
    "rtl/mrg_partition.sv",
    "rtl/mrg_partition_config.sv",
    "rtl/mrg_partition_error_counter.sv",
    "rtl/mrg_partition_lane_select.sv",
    "rtl/mrg_partition_slot.sv",
    "rtl/mrg_partition_slot_merge.sv",
    "rtl/mrg_partition_tag_check.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrg_partition_tb",
    "files": [
      "tb/mrg_ref_pkg.sv",
      "tb/mrg_partition_ref_pkg.sv",
      "tb/mrg_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=7",
      "+test=reset +seed=2",
      "+test=reset +seed=8",
      "+test=registers +seed=3",
      "+test=templates +seed=4",
      "+test=tags +seed=5",
      "+test=saturate +seed=6",
      "+test=unselected_reference +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrg_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrg_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
