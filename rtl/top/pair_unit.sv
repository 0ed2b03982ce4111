// ======================================================================
// pair_unit.sv
// Offset search and score test of one pair
// ======================================================================

module pair_unit (
  input  logic        clk_root,
  input  logic        radio_rst_n,

  input  logic [7:0]  operand_a,
  input  logic [7:0]  operand_b,
  input  logic        operand_step,
  input  logic        operand_tag,

  input  logic [7:0]  mf_floor,
  input  logic [4:0]  link_ratio,

  input  logic        config_write,
  input  logic        config_parity,
  input  logic        config_swap,
  input  logic [2:0]  config_delay,

  output logic        score_pass
);

  // ------------------------------------------------------------------
  // Pair configuration, one set per round parity
  // ------------------------------------------------------------------
  // The set of a round is written during the round before it, while the
  // other set still serves the words of the previous round that are in
  // the delay lines.

  logic [1:0]      swap_by_tag;
  logic [1:0][2:0] delay_by_tag;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      swap_by_tag  <= '0;
      delay_by_tag <= '0;
    end else if (config_write) begin
      swap_by_tag[config_parity]  <= config_swap;
      delay_by_tag[config_parity] <= config_delay;
    end
  end

  // ------------------------------------------------------------------
  // Operand floor and stream order
  // ------------------------------------------------------------------
  // x is the stream that is delayed by |d|. For d < 0 the two streams
  // change places, which mirrors the offsets and leaves the best score
  // and the pair power unchanged.

  logic [7:0] value_a;
  logic [7:0] value_b;
  logic       swap;

  assign value_a = (operand_a > mf_floor) ? operand_a - mf_floor : 8'd0;
  assign value_b = (operand_b > mf_floor) ? operand_b - mf_floor : 8'd0;
  assign swap    = swap_by_tag[operand_tag];

  // ------------------------------------------------------------------
  // Delay lines, one step per read of the window
  // ------------------------------------------------------------------
  // Each word carries its round parity. Products of words of different
  // rounds are dropped, so consecutive rounds need no gap between them.

  logic [7:0][7:0] x_data;
  logic [7:0]      x_tag;
  logic [3:0][7:0] y_data;
  logic [3:0]      y_tag;
  logic            stream_step;

  always_ff @(posedge clk_root) begin
    if (operand_step) begin
      x_data[0]   <= swap ? value_b : value_a;
      y_data[0]   <= swap ? value_a : value_b;
      x_data[7:1] <= x_data[6:0];
      y_data[3:1] <= y_data[2:0];
    end
  end

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      x_tag       <= '1;
      y_tag       <= '1;
      stream_step <= 1'b0;
    end else begin
      stream_step <= operand_step;
      if (operand_step) begin
        x_tag <= {x_tag[6:0], operand_tag};
        y_tag <= {y_tag[2:0], operand_tag};
      end
    end
  end

  // ------------------------------------------------------------------
  // Offset products
  // ------------------------------------------------------------------
  // Product k pairs x delayed by 1 + X_LAG + |d| with y delayed by
  // 1 + Y_LAG, which covers the offsets d + 2 down to d - 2. The delay is
  // taken from the set of the y word's round, so the last products of a
  // round still use that round's delay after the next round has begun.

  localparam int X_LAG [5] = '{2, 1, 0, 0, 0};
  localparam int Y_LAG [5] = '{0, 0, 0, 1, 2};

  logic [4:0]       product_valid;
  logic [4:0]       product_round;
  logic [4:0][15:0] product;
  logic [16:0]      square_sum;

  for (genvar k = 0; k < 5; k++) begin : g_product
    logic            y_round;
    logic [2:0]      delay;
    logic [4:0][8:0] x_window;
    logic [8:0]      x_word;
    logic [7:0]      y_word;

    assign y_round = y_tag[1 + Y_LAG[k]];
    assign y_word  = y_data[1 + Y_LAG[k]];
    assign delay   = delay_by_tag[y_round];

    for (genvar i = 0; i < 5; i++) begin : g_window
      assign x_window[i] = {x_tag[1 + X_LAG[k] + i], x_data[1 + X_LAG[k] + i]};
    end

    assign x_word           = x_window[delay];
    assign product_valid[k] = x_word[8] == y_round;
    assign product_round[k] = y_round;

    always_ff @(posedge clk_root) begin
      product[k] <= product_valid[k] ? x_word[7:0] * y_word : 16'd0;
    end
  end

  always_ff @(posedge clk_root) begin
    square_sum <= 17'(x_data[0]) * 17'(x_data[0]) + 17'(y_data[0]) * 17'(y_data[0]);
  end

  // ------------------------------------------------------------------
  // Round boundaries
  // ------------------------------------------------------------------
  // Each sum restarts at its own first product of a new round. When |d|
  // shrinks from one round to the next, a product of the old round can
  // still come after the first new product of another offset, so the
  // offsets cannot share one restart. The power restarts at step 0.

  logic [4:0] score_round;
  logic [4:0] score_restart;
  logic       power_round;
  logic       power_restart;
  logic       product_step;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      score_round   <= '1;
      power_round   <= 1'b1;
      product_step  <= 1'b0;
      score_restart <= '0;
      power_restart <= 1'b0;
    end else begin
      product_step  <= stream_step;
      score_restart <= product_valid & (product_round ^ score_round);
      power_restart <= x_tag[0] != power_round;
      if (stream_step) begin
        score_round <= (product_valid & product_round) | (~product_valid & score_round);
        power_round <= x_tag[0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------
  // 32 * S >= ratio * P is tested as S >= ceil(ratio * P / 32), which
  // is taken at the power restart.

  logic [4:0][23:0] score_sum;
  logic [24:0]      power_sum;
  logic [29:0]      scaled_power;
  logic [24:0]      threshold;

  // One clk_qtr register holds the ratio for all eight units, and its
  // product with the power sum was among the top's worst paths, so each
  // unit works from a clk_root copy one cycle behind it.
  logic [4:0]       link_ratio_copy;

  always_ff @(posedge clk_root) begin
    link_ratio_copy <= link_ratio;
  end

  assign scaled_power = link_ratio_copy * power_sum;

  // Every threshold is formed with the ratio of the cycle before
  assert property (@(posedge clk_root) disable iff (!radio_rst_n)
                   product_step && power_restart |-> link_ratio_copy == $past(link_ratio));

  always_ff @(posedge clk_root) begin
    if (product_step) begin
      for (int k = 0; k < 5; k++) begin
        score_sum[k] <= score_restart[k] ? 24'(product[k]) : score_sum[k] + 24'(product[k]);
      end
      if (power_restart) begin
        power_sum <= 25'(square_sum);
        threshold <= 25'((scaled_power + 30'd31) >> 5);
      end else begin
        power_sum <= power_sum + 25'(square_sum);
      end
    end
  end

  // ------------------------------------------------------------------
  // Score test at each restart
  // ------------------------------------------------------------------
  // Any offset that passes makes the best offset pass, so the maximum
  // itself is never formed. The threshold is at least one step older
  // than the first offset restart, and all five verdicts of a round are
  // in place by step 7 of the next round.

  logic [4:0] offset_test;
  logic [4:0] offset_pass;

  for (genvar k = 0; k < 5; k++) begin : g_test
    assign offset_test[k] = score_sum[k] != 24'd0 && {1'b0, score_sum[k]} >= threshold;
  end

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      offset_pass <= '0;
    end else if (product_step) begin
      offset_pass <= (score_restart & offset_test) | (~score_restart & offset_pass);
    end
  end

  assign score_pass = |offset_pass;

endmodule
