{
  "top": "mfsr_part",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/part_cfg.sv",
    "rtl/win_writer.sv",
    "rtl/win_buffer.sv",
    "rtl/sad_lane.sv",
    "rtl/search_ctrl.sv",
    "rtl/halfpel_interp.sv",
    "rtl/refine_sad.sv",
    "rtl/fusion_acc.sv",
    "rtl/blk_out.sv",
    "rtl/mfsr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mfsr_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/stripe_dist.sv",
      "rtl/out_collect.sv",
      "rtl/cfg_cdc.sv",
      "rtl/apb_regs.sv",
      "rtl/frame_seq.sv",
      "rtl/mfsr_top.sv",
      "tb/mfsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=motion",
      "+test=pan +seed=1",
      "+test=ties",
      "+test=discard",
      "+test=order",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfsr_model.py",
  "platform": "asap7",
  "macros": [
    "fakeram_256x64"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mfsr_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hwang, Choi and Choe, Frame Rate Up-Conversion Technique Using Hardware-Efficient Motion Estimator Architecture for Motion Blur Reduction of TFT-LCD"
    ]
  }
}
