{
  "top": "bwdet_top",
  "files": [
    "rtl/lane/lane_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_passthrough.sv",
    "rtl/lane/input_quantizer.sv",
    "rtl/lane/sample_history.sv",
    "rtl/lane/stf_correlator.sv",
    "rtl/lane/ltf_matched_filter.sv",
    "rtl/lane/lag64_correlator.sv",
    "rtl/lane/chain_combiner.sv",
    "rtl/lane/sram_writer.sv",
    "rtl/lane/bwdet_lane.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/clock_divider.sv",
    "rtl/common/clock_mux.sv",
    "rtl/top/sram_256x32.sv",
    "rtl/top/sram_bank.sv",
    "rtl/top/search_control.sv",
    "rtl/top/crossbar.sv",
    "rtl/top/pair_unit.sv",
    "rtl/top/cfo_accumulator.sv",
    "rtl/top/channel_matcher.sv",
    "rtl/top/pair_engine.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/west_stage.sv",
    "rtl/top/east_stage.sv",
    "rtl/top/event_capture.sv",
    "rtl/top/primary_tracker.sv",
    "rtl/top/tag_formatter.sv",
    "rtl/top/ahb_registers.sv",
    "rtl/top/config_transfer.sv",
    "rtl/top/status_transfer.sv",
    "rtl/top/bwdet_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bwdet_top_tb",
    "files": [
      "tb/models/asap7_icg.sv",
      "tb/models/asap7_cells.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/bwdet_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +cases=basic,link_ratio_at,link_ratio_over,mf_floor_at,mf_floor_over,link_ratio_0_2_at,link_ratio_0_2_over,link_ratio_8_12_at,link_ratio_8_12_over,gain_decay_at,gain_decay_over",
      "+test=puncture +cases=puncture,cfo_tol_at,cfo_tol_over,cfo_tol_12_15_at,cfo_tol_12_15_over,cfo_tol_8_13_at,cfo_tol_8_13_over,cfo_tol_1_2_at,cfo_tol_1_2_over,cfo_tol_4_6_at,cfo_tol_4_6_over,cfo_tol_0_3_at,cfo_tol_0_3_over,cfo_tol_8_13_fine_at,cfo_tol_8_13_fine_over +pattern=burst",
      "+test=cfo_csd +cases=cfo_csd,ltf_thresh_at,ltf_thresh_over,ltf_thresh_strong_at,ltf_thresh_strong_over,ltf_thresh_0_at,ltf_thresh_0_over,ltf_thresh_3_at,ltf_thresh_3_over,link_ratio_1_7_at,link_ratio_1_7_over,cfo_tol_12_15_fine_at,cfo_tol_12_15_fine_over,stf_cfo_at,stf_cfo_over +hclk_ns=3.997 +hclk_phase_ns=0.35",
      "+test=overlap +cases=overlap,stf_len_at,stf_len_over,stf_edge_0_at,stf_edge_0_over,stf_edge_6_at,stf_edge_6_over,ltf_thresh_10_at,ltf_thresh_10_over,ltf_thresh_13_at,ltf_thresh_13_over,link_ratio_0_1_at,link_ratio_0_1_over,link_ratio_2_3_at,link_ratio_2_3_over,stf_chain_2",
      "+test=tracker +cases=tracker,stf_ratio_at,stf_ratio_over,link_ratio_2_9_at,link_ratio_2_9_over,link_ratio_3_8_at,link_ratio_3_8_over,link_ratio_10_11_at,link_ratio_10_11_over,link_ratio_6_7_at,link_ratio_6_7_over,stf_energy_at,stf_energy_over +hclk_phase_ns=3.1",
      "+test=workload",
      "+test=reset_radio +cases=reset_radio,reset_plateau_at,reset_plateau_over,reset_early_ltf,reset_stale_sums,reset_plateau_320_at,reset_plateau_320_over,reset_early_320,reset_plateau_3_at,reset_plateau_3_over +seed=2",
      "+test=reset_bus +cases=reset_bus,hold_edge,full_range,cfo_chain,ltf_window +hclk_ns=3.997 +hclk_phase_ns=2.9",
      "+test=div_sync +seed=3",
      "+test=ahb +seed=4 +hclk_ns=4.003",
      "+test=reset_combo +seed=5",
      "+test=puncture_320 +cases=puncture_320,lone_sweep,four_antenna,link_ratio_9_12_at,link_ratio_9_12_over,link_ratio_4_5_at,link_ratio_4_5_over,link_ratio_8_9_at,link_ratio_8_9_over,link_ratio_12_13_at,link_ratio_12_13_over +pattern=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_256x32",
    "bwdet_lane"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
