{
  "top": "sittella_rsd",
  "files": [
    "rtl/rsd_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p.sv",
    "rtl/record_fifo.sv",
    "rtl/skid_buffer.sv",
    "rtl/vote_queue.sv",
    "rtl/cand_output.sv",
    "rtl/core_events.sv",
    "rtl/axil_regs.sv",
    "rtl/pix_front.sv",
    "rtl/vote_gen.sv",
    "rtl/vote_bank.sv",
    "rtl/score_path.sv",
    "rtl/nms.sv",
    "rtl/cand_list.sv",
    "rtl/sittella_rsd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "cfg_clk", "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sittella_rsd_tb",
    "files": ["tb/sittella_rsd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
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
  "model": "model/rsd_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
