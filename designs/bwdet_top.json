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
      "+test=basic",
      "+test=puncture +pattern=burst",
      "+test=cfo_csd +hclk_ns=3.997 +hclk_phase_ns=0.35",
      "+test=overlap",
      "+test=tracker +hclk_phase_ns=3.1",
      "+test=workload",
      "+test=reset_radio +seed=2",
      "+test=reset_bus +hclk_ns=3.997 +hclk_phase_ns=2.9",
      "+test=div_sync +seed=3",
      "+test=ahb +seed=4 +hclk_ns=4.003",
      "+test=reset_combo +seed=5",
      "+test=puncture_320 +pattern=burst"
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
