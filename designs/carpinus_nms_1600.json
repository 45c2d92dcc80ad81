{
  "top": "carpinus_nms",
  "files": [
    "rtl/nms_reset_sync.sv",
    "rtl/nms_clock_gate.sv",
    "rtl/nms_sram_256x64.sv",
    "rtl/nms_sram_64x256.sv",
    "rtl/nms_fbus_stage.sv",
    "rtl/nms_prefix_adder.sv",
    "rtl/nms_iou_extent.sv",
    "rtl/nms_iou_divider.sv",
    "rtl/nms_iou_lane.sv",
    "rtl/nms_ingest.sv",
    "rtl/nms_band_sort.sv",
    "rtl/nms_merge8.sv",
    "rtl/nms_kept_rf.sv",
    "rtl/nms_control.sv",
    "rtl/nms_cost_build.sv",
    "rtl/nms_assign.sv",
    "rtl/nms_track_update.sv",
    "rtl/nms_egress.sv",
    "rtl/carpinus_nms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "carpinus_nms_tb",
    "files": [
      "tb/carpinus_nms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=frames_mixed +seed=1",
      "+case=ties",
      "+case=tracks",
      "+case=lanes",
      "+case=expiry +stall=1 +seed=6",
      "+case=limits +stall=1",
      "+case=reset_mid",
      "+case=reset_mid +stall=1 +seed=5 +reset_takes=1",
      "+case=random_1 +stall=1 +seed=2",
      "+case=random_2 +seed=3",
      "+case=random_3 +stall=1 +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/carpinus_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/carpinus_nms_1600_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
