// ======================================================================
// pair_engine.sv
// Pair search engine of the detector top
// ======================================================================

module pair_engine (
  input  logic              clk_root,
  input  logic              radio_rst_n,
  input  logic              scan_en,

  input  logic [15:0]       lane_seq,
  input  logic [16*8-1:0]   lane_addr,
  input  logic [16*32-1:0]  lane_data,

  input  logic [15:0]       event_valid,
  input  logic [16*8-1:0]   event_time,
  input  logic [7:0]        now_index,

  input  logic [4:0]        cfg_link_ratio,
  input  logic [3:0]        cfg_cfo_tol,
  input  logic [7:0]        cfg_mf_floor,

  output logic              result_valid,
  input  logic              result_ready,
  output logic [15:0]       result_occupied,
  output logic [15:0]       result_punctured,
  output logic [3:0]        result_position,
  output logic [2:0]        result_bandwidth,
  output logic              result_legal,
  output logic [7:0]        result_time,
  output logic              result_last,

  output logic              search_busy,
  output logic [15:0]       drop_count,
  output logic [15:0]       search_count,
  output logic [11:0]       last_search_cycles
);

  // ------------------------------------------------------------------
  // Nets
  // ------------------------------------------------------------------
  logic              slot_next;
  logic              search_done;
  logic              read_enable;
  logic [7:0]        read_address;
  logic              read_step;
  logic [3:0]        read_round;
  logic [16*8-1:0]   ram_mf;
  logic [16*20-1:0]  ram_lag;

  logic [7:0]        config_write;
  logic              config_parity;
  logic              config_swap;
  logic [2:0]        config_delay;

  logic              cfo_clear;
  logic              cfo_step;
  logic [4:0]        cfo_window;
  logic [3:0]        cfo_index;
  logic [7:0]        cfo_reduced_i;
  logic [7:0]        cfo_reduced_q;

  logic              search_start;
  logic              round_end;
  logic [3:0]        round_end_index;
  logic [15:0]       search_mask;
  logic [16*3-1:0]   search_offset;
  logic [7:0]        search_tlast;

  logic [8*8-1:0]    operand_a;
  logic [8*8-1:0]    operand_b;
  logic              operand_step;
  logic              operand_tag;
  logic [7:0]        score_pass;

  // no clock gates in the engine
  logic              unused_scan_en;

  assign unused_scan_en = scan_en;

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------
  sram_bank u_sram_bank (
    .clk_root     (clk_root),
    .radio_rst_n  (radio_rst_n),
    .lane_seq     (lane_seq),
    .lane_addr    (lane_addr),
    .lane_data    (lane_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .slot_next    (slot_next),
    .ram_mf       (ram_mf),
    .ram_lag      (ram_lag)
  );

  search_control u_search_control (
    .clk_root           (clk_root),
    .radio_rst_n        (radio_rst_n),
    .event_valid        (event_valid),
    .event_time         (event_time),
    .now_index          (now_index),
    .slot_next          (slot_next),
    .search_done        (search_done),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_step          (read_step),
    .read_round         (read_round),
    .config_write       (config_write),
    .config_parity      (config_parity),
    .config_swap        (config_swap),
    .config_delay       (config_delay),
    .cfo_clear          (cfo_clear),
    .cfo_step           (cfo_step),
    .cfo_window         (cfo_window),
    .search_start       (search_start),
    .round_end          (round_end),
    .round_end_index    (round_end_index),
    .search_mask        (search_mask),
    .search_offset      (search_offset),
    .search_tlast       (search_tlast),
    .search_busy        (search_busy),
    .drop_count         (drop_count),
    .search_count       (search_count),
    .last_search_cycles (last_search_cycles)
  );

  crossbar u_crossbar (
    .clk_root     (clk_root),
    .radio_rst_n  (radio_rst_n),
    .read_step    (read_step),
    .read_round   (read_round),
    .ram_mf       (ram_mf),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .operand_step (operand_step),
    .operand_tag  (operand_tag)
  );

  for (genvar u = 0; u < 8; u++) begin : g_pair
    pair_unit u_pair_unit (
      .clk_root      (clk_root),
      .radio_rst_n   (radio_rst_n),
      .operand_a     (operand_a[8*u +: 8]),
      .operand_b     (operand_b[8*u +: 8]),
      .operand_step  (operand_step),
      .operand_tag   (operand_tag),
      .mf_floor      (cfg_mf_floor),
      .link_ratio    (cfg_link_ratio),
      .config_write  (config_write[u]),
      .config_parity (config_parity),
      .config_swap   (config_swap),
      .config_delay  (config_delay),
      .score_pass    (score_pass[u])
    );
  end

  cfo_accumulator u_cfo_accumulator (
    .clk_root   (clk_root),
    .clear      (cfo_clear),
    .step       (cfo_step),
    .window     (cfo_window),
    .offset     (search_offset),
    .ram_lag    (ram_lag),
    .read_index (cfo_index),
    .reduced_i  (cfo_reduced_i),
    .reduced_q  (cfo_reduced_q)
  );

  channel_matcher u_channel_matcher (
    .clk_root         (clk_root),
    .radio_rst_n      (radio_rst_n),
    .search_start     (search_start),
    .round_end        (round_end),
    .round_end_index  (round_end_index),
    .score_pass       (score_pass),
    .search_mask      (search_mask),
    .search_tlast     (search_tlast),
    .cfo_tol          (cfg_cfo_tol),
    .cfo_index        (cfo_index),
    .cfo_reduced_i    (cfo_reduced_i),
    .cfo_reduced_q    (cfo_reduced_q),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_occupied  (result_occupied),
    .result_punctured (result_punctured),
    .result_position  (result_position),
    .result_bandwidth (result_bandwidth),
    .result_legal     (result_legal),
    .result_time      (result_time),
    .result_last      (result_last),
    .search_done      (search_done)
  );

endmodule
