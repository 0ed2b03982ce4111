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
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+cases=lane_basic,lane_burst,lane_dense,lane_cfo,lane_reset,lane_stf_only,lane_gi_peak,basic_lane0,basic_lane3,lane_pair_near_at,lane_pair_near_over,lane_pair_far_at,lane_pair_far_over",
      "+cases=lane_ltf_only,lane_early_ltf,lane_stale_sums,lane_one_chain,lane_disabled,lane_arm_timer,lane_arm_bound,lane_arm_cross,lane_stf_len_at,lane_stf_len_over",
      "+cases=lane_stf_ratio_at,lane_stf_ratio_over,lane_stf_energy_at,lane_stf_energy_over,lane_ltf_thresh_at,lane_ltf_thresh_over +pattern=burst",
      "+cases=lane_basic +pattern=random +midreset=1 +seed=1",
      "+cases=lane_reset +pattern=random +midreset=1 +unarmed=1 +seed=2",
      "+cases=lane_stf_only +pattern=dense +midreset=1 +unarmed=1 +seed=3",
      "+cases=lane_ltf_only,lane_stf_len_at,lane_stf_len_over,lane_stf_ratio_at,lane_stf_ratio_over,lane_ltf_thresh_at +pattern=random +seed=4",
      "+cases=lane_ltf_only,lane_arm_timer,lane_stale_sums,lane_early_ltf,lane_stf_energy_at,lane_stf_energy_over +pattern=dense",
      "+cases=lane_ltf_only,lane_stale_sums,lane_arm_timer,lane_early_ltf,lane_one_chain +pattern=random +midreset=1 +seed=5",
      "+cases=lane_cfo,lane_ltf_only,lane_stale_sums +pattern=random +midreset=1 +unarmed=1 +seed=6",
      "+cases=lane_ltf_thresh_weak_at,lane_ltf_thresh_weak_over,lane_one_chain +pattern=dense",
      "+cases=full_range_lane3,lane_pair_near_at,lane_pair_near_over,lane_pair_far_at,lane_pair_far_over,lane_arm_bound +pattern=random +seed=7"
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
