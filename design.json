{
  "top": "tbs",
  "files": [
    "rtl/tbs_clock_gate.sv",
    "rtl/tbs_sync.sv",
    "rtl/tbs_reset_sync.sv",
    "rtl/tbs_hist_ram.sv",
    "rtl/tbs_event_ram.sv",
    "rtl/tbs_lane_fifo.sv",
    "rtl/tbs_order.sv",
    "rtl/tbs_merge.sv",
    "rtl/tbs_window.sv",
    "rtl/tbs_hist.sv",
    "rtl/tbs_event_buf.sv",
    "rtl/tbs_frame_ctrl.sv",
    "rtl/tbs_isqrt.sv",
    "rtl/tbs_search.sv",
    "rtl/tbs_band.sv",
    "rtl/tbs_replay.sv",
    "rtl/tbs_downlink.sv",
    "rtl/tbs_cmd_cdc.sv",
    "rtl/tbs_cmd_decode.sv",
    "rtl/tbs_config.sv",
    "rtl/tbs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "cmd_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cmd_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tbs_tb",
    "files": ["tb/tbs_model.sv", "tb/tbs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=partial",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=resets", "+test=overflow", "+test=frames", "+test=cmd", "+test=stall",
                 "+test=saturation"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tbs_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tbs.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
