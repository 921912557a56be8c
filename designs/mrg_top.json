{
  "top": "mrg_top",
  "files": [
    "rtl/mrg_partition.sv",
    "rtl/mrg_partition_config.sv",
    "rtl/mrg_partition_error_counter.sv",
    "rtl/mrg_partition_lane_select.sv",
    "rtl/mrg_partition_slot.sv",
    "rtl/mrg_partition_slot_merge.sv",
    "rtl/mrg_partition_tag_check.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/mrg_top.sv",
    "rtl/mrg_top_config_branch.sv",
    "rtl/mrg_top_config_decoder.sv",
    "rtl/mrg_top_config_hop.sv",
    "rtl/mrg_top_delay_line.sv",
    "rtl/mrg_top_reset_tree.sv",
    "rtl/mrg_top_response_buffer.sv",
    "rtl/mrg_top_spine.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_32x46.sv"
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
    "sync": false
  },
  "bench": {
    "top": "mrg_tb",
    "files": [
      "tb/mrg_ref_pkg.sv",
      "tb/mrg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=delays +seed=2",
      "+test=reads +seed=3",
      "+test=templates +seed=4",
      "+test=lanes +seed=5",
      "+test=misalign +seed=6",
      "+test=spaces +seed=7",
      "+test=reset +seed=8",
      "+test=registers +seed=9",
      "+test=saturate +seed=10",
      "+test=tags +seed=11",
      "+test=fill_enable,sparse_tags,repeat_lanes,unselected_reference,config_reset,config_rate +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrg_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x64",
    "mrg_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrg_top.func.sdc"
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
