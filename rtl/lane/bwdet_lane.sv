// ----------------------------------------------------------------------
// bwdet_lane.sv
// Lane partition for two subchannels on four chains
// ----------------------------------------------------------------------

module bwdet_lane (
  input  logic        clk_root,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        lane_rst_n,

  input  logic        west_valid,
  input  logic [2:0]  west_stream,
  input  logic [23:0] west_iq,

  output logic        east_valid,
  output logic [2:0]  east_stream,
  output logic [23:0] east_iq,

  input  logic        cfg_enable,
  input  logic [3:0]  cfg_stf_ratio,
  input  logic [7:0]  cfg_stf_min_len,
  input  logic [7:0]  cfg_stf_energy_min,
  input  logic [9:0]  cfg_ltf_thresh,

  output logic        det_seq,
  output logic        det_sub,
  output logic [7:0]  det_index,
  output logic [7:0]  det_now,

  output logic        sram_seq0,
  output logic [7:0]  sram_addr0,
  output logic [31:0] sram_data0,
  output logic        sram_seq1,
  output logic [7:0]  sram_addr1,
  output logic [31:0] sram_data1,

  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic               reset_n;

  logic               cfg_enable_q;
  logic [3:0]         cfg_stf_ratio_q;
  logic [7:0]         cfg_stf_min_len_q;
  logic [7:0]         cfg_stf_energy_min_q;
  logic [9:0]         cfg_ltf_thresh_q;

  logic               west_valid_q;
  logic [2:0]         west_stream_q;
  logic [23:0]        west_iq_q;

  logic               handoff_toggle;
  logic [2:0]         handoff_stream;
  logic [7:0]         handoff_index;
  logic [7:0]         handoff_count;
  logic [11:0]        handoff_sample;

  logic               tap_valid;
  logic [2:0]         tap_stream;
  logic [7:0]         tap_index;
  logic [7:0]         tap_count;
  logic [11:0]        tap_sample;
  logic [11:0]        tap_16;
  logic [11:0]        tap_32;
  logic [11:0]        tap_48;
  logic [11:0]        tap_64;
  logic [62:0]        window_sign_i;
  logic [62:0]        window_sign_q;

  logic               stf_valid;
  logic [2:0]         stf_stream;
  logic               stf_hit;
  logic [11:0]        stf_power;
  logic [5:0]         mf_half;
  logic signed [12:0] lag_i;
  logic signed [12:0] lag_q;

  logic [1:0]         word_toggle;
  logic [1:0][7:0]    word_addr;
  logic [1:0][31:0]   word_data;

  // Scan chains are stitched in layout
  assign scan_out = 6'd0;

  // Reset and configuration ports
  always_ff @(posedge clk_qtr) begin
    reset_n <= lane_rst_n;
  end

  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      cfg_enable_q         <= 1'b0;
      cfg_stf_ratio_q      <= 4'd0;
      cfg_stf_min_len_q    <= 8'd0;
      cfg_stf_energy_min_q <= 8'd0;
      cfg_ltf_thresh_q     <= 10'd0;
    end else begin
      cfg_enable_q         <= cfg_enable;
      cfg_stf_ratio_q      <= cfg_stf_ratio;
      cfg_stf_min_len_q    <= cfg_stf_min_len;
      cfg_stf_energy_min_q <= cfg_stf_energy_min;
      cfg_ltf_thresh_q     <= cfg_ltf_thresh;
    end
  end

  // clk_qtr units
  lane_passthrough u_passthrough (
    .clk_qtr       (clk_qtr),
    .reset_n       (reset_n),
    .west_valid    (west_valid),
    .west_stream   (west_stream),
    .west_iq       (west_iq),
    .west_valid_q  (west_valid_q),
    .west_stream_q (west_stream_q),
    .west_iq_q     (west_iq_q),
    .east_valid    (east_valid),
    .east_stream   (east_stream),
    .east_iq       (east_iq)
  );

  input_quantizer u_quantizer (
    .clk_qtr        (clk_qtr),
    .reset_n        (reset_n),
    .sample_valid   (west_valid_q),
    .sample_stream  (west_stream_q),
    .sample_iq      (west_iq_q),
    .handoff_toggle (handoff_toggle),
    .handoff_stream (handoff_stream),
    .handoff_index  (handoff_index),
    .handoff_count  (handoff_count),
    .handoff_sample (handoff_sample)
  );

  // clk_half units
  sample_history u_history (
    .clk_half       (clk_half),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .handoff_toggle (handoff_toggle),
    .handoff_stream (handoff_stream),
    .handoff_index  (handoff_index),
    .handoff_count  (handoff_count),
    .handoff_sample (handoff_sample),
    .tap_valid      (tap_valid),
    .tap_stream     (tap_stream),
    .tap_index      (tap_index),
    .tap_count      (tap_count),
    .tap_sample     (tap_sample),
    .tap_16         (tap_16),
    .tap_32         (tap_32),
    .tap_48         (tap_48),
    .tap_64         (tap_64),
    .window_sign_i  (window_sign_i),
    .window_sign_q  (window_sign_q)
  );

  stf_correlator u_stf (
    .clk_half       (clk_half),
    .reset_n        (reset_n),
    .stf_ratio      (cfg_stf_ratio_q),
    .stf_min_len    (cfg_stf_min_len_q),
    .stf_energy_min (cfg_stf_energy_min_q),
    .tap_valid      (tap_valid),
    .tap_stream     (tap_stream),
    .tap_sample     (tap_sample),
    .tap_16         (tap_16),
    .tap_32         (tap_32),
    .tap_48         (tap_48),
    .stf_valid      (stf_valid),
    .stf_stream     (stf_stream),
    .stf_hit        (stf_hit),
    .stf_power      (stf_power)
  );

  ltf_matched_filter u_ltf (
    .clk_half       (clk_half),
    .tap_count      (tap_count),
    .current_sign_i (tap_sample[11]),
    .current_sign_q (tap_sample[5]),
    .window_sign_i  (window_sign_i),
    .window_sign_q  (window_sign_q),
    .mf_half        (mf_half)
  );

  lag64_correlator u_lag64 (
    .clk_half   (clk_half),
    .tap_sample (tap_sample),
    .tap_64     (tap_64),
    .lag_i      (lag_i),
    .lag_q      (lag_q)
  );

  chain_combiner u_combiner (
    .clk_half    (clk_half),
    .reset_n     (reset_n),
    .cfg_enable  (cfg_enable_q),
    .ltf_thresh  (cfg_ltf_thresh_q),
    .tap_index   (tap_index),
    .tap_count   (tap_count),
    .stf_valid   (stf_valid),
    .stf_stream  (stf_stream),
    .stf_hit     (stf_hit),
    .stf_power   (stf_power),
    .mf_half     (mf_half),
    .lag_i       (lag_i),
    .lag_q       (lag_q),
    .word_toggle (word_toggle),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .det_seq     (det_seq),
    .det_sub     (det_sub),
    .det_index   (det_index),
    .det_now     (det_now)
  );

  // clk_root unit
  sram_writer u_sram_writer (
    .clk_root    (clk_root),
    .reset_n     (reset_n),
    .word_toggle (word_toggle),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .sram_seq0   (sram_seq0),
    .sram_addr0  (sram_addr0),
    .sram_data0  (sram_data0),
    .sram_seq1   (sram_seq1),
    .sram_addr1  (sram_addr1),
    .sram_data1  (sram_data1)
  );

endmodule
