{
  "top": "sittella_rsd",
  "files": [
    "build/wide/src/rtl/rsd_pkg.sv",
    "build/wide/src/rtl/reset_sync.sv",
    "build/wide/src/rtl/clock_gate.sv",
    "build/wide/src/rtl/sram_2p.sv",
    "build/wide/src/rtl/record_fifo.sv",
    "build/wide/src/rtl/skid_buffer.sv",
    "build/wide/src/rtl/vote_queue.sv",
    "build/wide/src/rtl/cand_output.sv",
    "build/wide/src/rtl/core_events.sv",
    "build/wide/src/rtl/axil_regs.sv",
    "build/wide/src/rtl/pix_front.sv",
    "build/wide/src/rtl/vote_gen.sv",
    "build/wide/src/rtl/vote_bank.sv",
    "build/wide/src/rtl/score_path.sv",
    "build/wide/src/rtl/nms.sv",
    "build/wide/src/rtl/cand_list.sv",
    "build/wide/src/rtl/sittella_rsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sittella_rsd_tb",
    "files": [
      "build/wide/src/tb/sittella_rsd_tb.sv"
    ],
    "inc": [
      "build/wide/src/tb"
    ],
    "data": [
      "tests/cases/wide"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sameword",
      "+test=radius_k",
      "+test=row_close",
      "+test=backpressure",
      "+test=frame_errors",
      "+test=overflow",
      "+test=settings",
      "+test=order",
      "+test=resets",
      "+test=axil",
      "+test=stalls +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/wide/src/model/rsd_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "wide/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}