{
  "top": "clu_top",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/rank_encode.sv",
    "rtl/frac_table.sv",
    "rtl/lane.sv",
    "rtl/halo_cache.sv",
    "rtl/part_snapshot.sv",
    "rtl/ingress.sv",
    "rtl/egress.sv",
    "rtl/part_seq.sv",
    "rtl/part_cfg.sv",
    "rtl/mbist_march.sv",
    "rtl/part_bist.sv",
    "rtl/clu_part.sv",
    "rtl/distributor.sv",
    "rtl/halo_switch.sv",
    "rtl/acc_labels.sv",
    "rtl/acc_cache.sv",
    "rtl/accumulator.sv",
    "rtl/sorter.sv",
    "rtl/spi_target.sv",
    "rtl/reg_crossing.sv",
    "rtl/top_cfg.sv",
    "rtl/top_bist.sv",
    "rtl/clu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "clu_tb",
    "files": ["tb/clu_model.sv", "tb/clu_stim.sv", "tb/clu_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=idle",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=overflow",
      "+test=unsettled",
      "+test=forwarding",
      "+test=accworst",
      "+test=mbist",
      "+test=malformed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/clu_model.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "clu_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/constraints/clu_top.sdc"]},
  "goal": {"figure": "bench_event_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
