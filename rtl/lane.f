rtl/lane/lane_pkg.sv
rtl/common/clock_gate.sv
rtl/lane/lane_passthrough.sv
rtl/lane/input_quantizer.sv
rtl/lane/sample_history.sv
rtl/lane/stf_correlator.sv
rtl/lane/ltf_matched_filter.sv
rtl/lane/lag64_correlator.sv
rtl/lane/chain_combiner.sv
rtl/lane/sram_writer.sv
rtl/lane/bwdet_lane.sv
