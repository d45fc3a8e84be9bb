{
  "top": "sittella_rsd",
  "files": [
    "build/compact_140/src/rtl/rsd_pkg.sv",
    "build/compact_140/src/rtl/reset_sync.sv",
    "build/compact_140/src/rtl/clock_gate.sv",
    "build/compact_140/src/rtl/sram_2p.sv",
    "build/compact_140/src/rtl/record_fifo.sv",
    "build/compact_140/src/rtl/skid_buffer.sv",
    "build/compact_140/src/rtl/vote_queue.sv",
    "build/compact_140/src/rtl/cand_output.sv",
    "build/compact_140/src/rtl/core_events.sv",
    "build/compact_140/src/rtl/axil_regs.sv",
    "build/compact_140/src/rtl/pix_front.sv",
    "build/compact_140/src/rtl/vote_gen.sv",
    "build/compact_140/src/rtl/vote_bank.sv",
    "build/compact_140/src/rtl/score_path.sv",
    "build/compact_140/src/rtl/nms.sv",
    "build/compact_140/src/rtl/cand_list.sv",
    "build/compact_140/src/rtl/sittella_rsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.28,
      "target_ns": 14.28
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
      "build/compact_140/src/tb/sittella_rsd_tb.sv"
    ],
    "inc": [
      "build/compact_140/src/tb"
    ],
    "data": [
      "build/compact_140/src/tests/cases"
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
  "model": "build/compact_140/src/model/rsd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "compact_140/config.mk",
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