// ----------------------------------------------------------------------
// chain_combiner.sv
// Chain sums, SRAM words and L-LTF pair events
// ----------------------------------------------------------------------

module chain_combiner
  import lane_pkg::*;
(
  input  logic               clk_half,
  input  logic               reset_n,

  input  logic               cfg_enable,
  input  logic [9:0]         ltf_thresh,

  input  logic [7:0]         tap_index,
  input  logic [7:0]         tap_count,

  input  logic               stf_valid,
  input  logic [2:0]         stf_stream,
  input  logic               stf_hit,
  input  logic [11:0]        stf_power,
  input  logic [5:0]         mf_half,
  input  logic signed [12:0] lag_i,
  input  logic signed [12:0] lag_q,

  output logic [1:0]         word_toggle,
  output logic [1:0][7:0]    word_addr,
  output logic [1:0][31:0]   word_data,

  output logic               det_seq,
  output logic               det_sub,
  output logic [7:0]         det_index,
  output logic [7:0]         det_now
);

  function automatic logic [3:0] bit_length(input logic [13:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 14; b++) begin
      if (value[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  endfunction

  function automatic logic [9:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      saturate = 10'h1ff;
    end else if (value < -12'sd512) begin
      saturate = 10'h200;
    end else begin
      saturate = value[9:0];
    end
  endfunction

  logic [UNIT_STAGES-1:0][7:0] align_index;
  logic [UNIT_STAGES-1:0]      align_shift;
  logic [UNIT_STAGES-1:0]      align_test;
  logic [UNIT_STAGES-1:0]      align_aged;

  logic [1:0]                  chain;

  logic                        sum_done;
  logic                        sum_sub;
  logic [7:0]                  sum_index;
  logic                        sum_shift;
  logic                        sum_test;
  logic                        sum_aged;
  logic [7:0]                  sum_mf_half;
  logic signed [14:0]          sum_lag_i;
  logic signed [14:0]          sum_lag_q;
  logic [13:0]                 sum_power;
  logic                        sum_hit;

  logic signed [11:0]          scaled_i;
  logic signed [11:0]          scaled_q;
  logic [31:0]                 word_next;

  logic [1:0][8:0]             arm_timer;
  logic [8:0]                  timer_now;
  logic [8:0]                  timer_next;

  logic [1:0][7:0][7:0]        peak_history;
  logic [7:0][7:0]             history_now;
  logic [7:0]                  value;
  logic                        peak_found;

  logic [1:0]                  pair_valid;
  logic [1:0][7:0]             pair_index;
  logic [1:0][7:0]             pair_value;
  logic [7:0]                  distance;
  logic                        value_lower;
  logic [7:0]                  value_low;
  logic [7:0]                  value_high;

  logic                        decide_valid;
  logic                        decide_sub;
  logic [7:0]                  decide_now;
  logic [7:0]                  decide_value;
  logic                        decide_peak;
  logic                        decide_stale;
  logic                        decide_reach;
  logic                        decide_ratio;
  logic                        decide_higher;
  logic                        decide_armed;
  logic                        decide_aged;
  logic [7:0]                  decide_candidate;
  logic                        pair_live;
  logic                        fire;

  // Index and count tests aligned with the unit outputs
  always_ff @(posedge clk_half) begin
    align_index <= {align_index[UNIT_STAGES-2:0], tap_index};
    align_shift <= {align_shift[UNIT_STAGES-2:0], tap_count >= 8'd64};
    align_test  <= {align_test[UNIT_STAGES-2:0], tap_count >= 8'd72};
    align_aged  <= {align_aged[UNIT_STAGES-2:0], tap_count >= 8'd200};
  end

  assign chain = stf_stream[1:0];

  // Sums over the four chains, chain 0 restarts them
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      sum_done    <= 1'b0;
      sum_mf_half <= 8'd0;
      sum_lag_i   <= 15'sd0;
      sum_lag_q   <= 15'sd0;
      sum_power   <= 14'd0;
      sum_hit     <= 1'b0;
    end else begin
      sum_done <= stf_valid && chain == 2'd3;
      if (stf_valid) begin
        sum_mf_half <= ((chain == 2'd0) ? 8'd0 : sum_mf_half) + 8'(mf_half);
        sum_lag_i   <= ((chain == 2'd0) ? 15'sd0 : sum_lag_i) + 15'(lag_i);
        sum_lag_q   <= ((chain == 2'd0) ? 15'sd0 : sum_lag_q) + 15'(lag_q);
        sum_power   <= ((chain == 2'd0) ? 14'd0 : sum_power) + 14'(stf_power);
        sum_hit     <= ((chain == 2'd0) ? 1'b0 : sum_hit) | stf_hit;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    sum_sub   <= stf_stream[2];
    sum_index <= align_index[UNIT_STAGES-1];
    sum_shift <= align_shift[UNIT_STAGES-1];
    sum_test  <= align_test[UNIT_STAGES-1];
    sum_aged  <= align_aged[UNIT_STAGES-1];
  end

  // SRAM word
  // The sum of the halved magnitudes is at most 128, so mf8 needs no clamp.
  assign scaled_i  = 12'(sum_lag_i >>> 3);
  assign scaled_q  = 12'(sum_lag_q >>> 3);
  assign word_next = {saturate(scaled_i), saturate(scaled_q), sum_mf_half, bit_length(sum_power)};

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      word_toggle <= '0;
      word_addr   <= '0;
      word_data   <= '0;
    end else if (sum_done) begin
      word_toggle[sum_sub] <= ~word_toggle[sum_sub];
      word_addr[sum_sub]   <= sum_index;
      word_data[sum_sub]   <= word_next;
    end
  end

  // Arm timer
  assign timer_now  = arm_timer[sum_sub];
  assign timer_next = sum_hit ? ARM_TIME : (timer_now != 9'd0) ? timer_now - 9'd1 : 9'd0;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      arm_timer <= '0;
    end else begin
      if (sum_done) begin
        arm_timer[sum_sub] <= timer_next;
      end
      if (decide_valid && fire) begin
        arm_timer[decide_sub] <= 9'd0;
      end
    end
  end

  // Peak history, newest first
  // Entries hold msum / 2. The test runs on the history after the shift, whose
  // h[0] is still in sum_mf_half, so h[1..8] are the eight stored entries.
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      peak_history <= '0;
    end else if (sum_done && sum_shift) begin
      peak_history[sum_sub] <= {peak_history[sum_sub][6:0], sum_mf_half};
    end
  end

  // Peak test
  assign history_now = peak_history[sum_sub];
  assign value       = history_now[3];

  always_comb begin
    peak_found = sum_test && ({value, 1'b0} >= 9'(ltf_thresh)) && (ltf_thresh[9] == 1'b0) && (value >= sum_mf_half);
    for (int n = 0; n < 3; n++) begin
      peak_found = peak_found && (value >= history_now[n]);
    end
    for (int n = 4; n < 8; n++) begin
      peak_found = peak_found && (value > history_now[n]);
    end
  end

  // Pairing terms
  assign distance    = sum_index - 8'd4 - pair_index[sum_sub];
  assign value_lower = value < pair_value[sum_sub];
  assign value_low   = value_lower ? value : pair_value[sum_sub];
  assign value_high  = value_lower ? pair_value[sum_sub] : value;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= sum_done;
    end
  end

  always_ff @(posedge clk_half) begin
    decide_sub    <= sum_sub;
    decide_now    <= sum_index;
    decide_value  <= value;
    decide_peak   <= peak_found;
    decide_stale  <= sum_test && (distance > PAIR_FARTHEST);
    decide_reach  <= (distance >= PAIR_NEAREST) && (distance <= PAIR_FARTHEST);
    decide_ratio  <= {value_low, 2'b00} >= 10'(value_high) + {1'b0, value_high, 1'b0};
    decide_higher <= !value_lower;
    decide_armed  <= (timer_next >= ARM_EVENT_FIRST) && (timer_next <= ARM_EVENT_LAST);
    decide_aged   <= sum_aged;
  end

  // Pairing and events
  assign decide_candidate = decide_now - 8'd4;
  assign pair_live        = pair_valid[decide_sub] && !decide_stale;
  assign fire             = decide_peak && pair_live && decide_reach && decide_ratio && decide_armed && decide_aged && cfg_enable;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      pair_valid <= '0;
      pair_index <= '0;
      pair_value <= '0;
      det_seq    <= 1'b0;
      det_sub    <= 1'b0;
      det_index  <= 8'd0;
      det_now    <= 8'd0;
    end else if (decide_valid) begin
      if (fire) begin
        pair_valid[decide_sub] <= 1'b0;
        det_seq                <= ~det_seq;
        det_sub                <= decide_sub;
        det_index              <= decide_candidate;
      end else if (decide_peak && (!pair_live || decide_higher)) begin
        pair_valid[decide_sub] <= 1'b1;
        pair_index[decide_sub] <= decide_candidate;
        pair_value[decide_sub] <= decide_value;
      end else begin
        pair_valid[decide_sub] <= pair_live;
      end
      if (decide_sub) begin
        det_now <= decide_now;
      end
    end
  end

endmodule
