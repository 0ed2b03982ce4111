{
  "top": "bwdet_lane",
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
    "rtl/lane/bwdet_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_root", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_half", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "clk_qtr",  "period_ns": 3.764, "target_ns": 3.764}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bwdet_lane_tb",
    "files": ["tb/models/asap7_icg.sv", "tb/bwdet_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=lane_basic",
      "+case=lane_burst",
      "+case=lane_dense",
      "+case=lane_cfo",
      "+case=lane_reset",
      "+case=lane_stf_only",
      "+case=lane_gi_peak",
      "+case=basic_lane0",
      "+case=basic_lane3",
      "+case=lane_basic +pattern=random +midreset=1 +seed=1",
      "+case=lane_reset +pattern=random +midreset=1 +unarmed=1 +seed=2",
      "+case=lane_stf_only +pattern=dense +midreset=1 +unarmed=1 +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
