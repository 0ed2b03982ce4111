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
rtl/common/sync_cell.sv
rtl/common/clock_divider.sv
rtl/common/clock_mux.sv
rtl/top/sram_256x32.sv
rtl/top/sram_bank.sv
rtl/top/search_control.sv
rtl/top/crossbar.sv
rtl/top/pair_unit.sv
rtl/top/cfo_accumulator.sv
rtl/top/channel_matcher.sv
rtl/top/pair_engine.sv
rtl/top/reset_control.sv
rtl/top/west_stage.sv
rtl/top/east_stage.sv
rtl/top/event_capture.sv
rtl/top/primary_tracker.sv
rtl/top/tag_formatter.sv
rtl/top/ahb_registers.sv
rtl/top/config_transfer.sv
rtl/top/status_transfer.sv
rtl/top/bwdet_top.sv
