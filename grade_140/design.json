{
  "top": "sittella_rsd",
  "files": [
    "build/eco/src/rtl/rsd_pkg.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_2p.sv",
    "build/eco/src/rtl/record_fifo.sv",
    "build/eco/src/rtl/skid_buffer.sv",
    "build/eco/src/rtl/vote_queue.sv",
    "build/eco/src/rtl/cand_output.sv",
    "build/eco/src/rtl/core_events.sv",
    "build/eco/src/rtl/axil_regs.sv",
    "build/eco/src/rtl/pix_front.sv",
    "build/eco/src/rtl/vote_gen.sv",
    "build/eco/src/rtl/vote_bank.sv",
    "build/eco/src/rtl/score_path.sv",
    "build/eco/src/rtl/nms.sv",
    "build/eco/src/rtl/cand_list.sv",
    "build/eco/src/rtl/sittella_rsd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "cfg_clk", "period_ns": 14.28, "target_ns": 14.28}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sittella_rsd_tb",
    "files": ["build/eco/src/tb/sittella_rsd_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": ["build/eco/src/tests/cases"],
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
  "model": "build/eco/src/model/rsd_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "grade_140/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
