// ======================================================================
// channel_matcher.sv
// Pair links, components and channel results
// ======================================================================

module channel_matcher (
  input  logic              clk_root,
  input  logic              radio_rst_n,

  input  logic              search_start,
  input  logic              round_end,
  input  logic [3:0]        round_end_index,
  input  logic [7:0]        score_pass,
  input  logic [15:0]       search_mask,
  input  logic [7:0]        search_tlast,
  input  logic [3:0]        cfo_tol,

  output logic [3:0]        cfo_index,
  input  logic [7:0]        cfo_reduced_i,
  input  logic [7:0]        cfo_reduced_q,

  output logic              result_valid,
  input  logic              result_ready,
  output logic [15:0]       result_occupied,
  output logic [15:0]       result_punctured,
  output logic [3:0]        result_position,
  output logic [2:0]        result_bandwidth,
  output logic              result_legal,
  output logic [7:0]        result_time,
  output logic              result_last,

  output logic              search_done
);

  // ------------------------------------------------------------------
  // Circle schedule
  // ------------------------------------------------------------------
  function automatic int member(input int round, input int unit, input bit high);
    int plus;
    int minus;
    if (unit == 0) begin
      return high ? 15 : round;
    end
    plus  = (round + unit) % 15;
    minus = (round + 15 - unit) % 15;
    if (high) begin
      return (plus > minus) ? plus : minus;
    end
    return (plus < minus) ? plus : minus;
  endfunction

  function automatic int round_of(input int low, input int high);
    for (int r = 0; r < 15; r++) begin
      for (int u = 0; u < 8; u++) begin
        if (member(r, u, 1'b0) == low && member(r, u, 1'b1) == high) begin
          return r;
        end
      end
    end
    return 0;
  endfunction

  function automatic int unit_of(input int low, input int high);
    for (int r = 0; r < 15; r++) begin
      for (int u = 0; u < 8; u++) begin
        if (member(r, u, 1'b0) == low && member(r, u, 1'b1) == high) begin
          return u;
        end
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // CFO test of every pair
  // ------------------------------------------------------------------
  // One signed multiplier takes the four products of A * conj(B) in turn.
  // The 120 pairs start after round 0 and take about seven rounds.

  typedef enum logic [3:0] {
    CFO_IDLE,
    CFO_ASK_A,
    CFO_WAIT_A,
    CFO_TAKE_A,
    CFO_WAIT_B,
    CFO_TAKE_B,
    CFO_REAL_1,
    CFO_REAL_2,
    CFO_IMAG_1,
    CFO_IMAG_2,
    CFO_TEST
  } cfo_state_t;

  cfo_state_t          cfo_state;
  logic [3:0]          cfo_low;
  logic [3:0]          cfo_high;
  logic signed [7:0]   a_i;
  logic signed [7:0]   a_q;
  logic signed [7:0]   b_i;
  logic signed [7:0]   b_q;
  logic signed [7:0]   factor_a;
  logic signed [7:0]   factor_b;
  logic signed [15:0]  cfo_product;
  logic signed [16:0]  product_i;
  logic signed [16:0]  product_q;
  logic [16:0]         magnitude_q;
  logic [20:0]         tolerance;
  logic                cfo_fail;
  logic                cfo_done;

  always_comb begin
    case (cfo_state)
      CFO_REAL_1: begin
        factor_a = a_i;
        factor_b = b_i;
      end
      CFO_REAL_2: begin
        factor_a = a_q;
        factor_b = b_q;
      end
      CFO_IMAG_1: begin
        factor_a = a_q;
        factor_b = b_i;
      end
      default: begin
        factor_a = a_i;
        factor_b = b_q;
      end
    endcase
  end

  assign cfo_product = factor_a * factor_b;
  assign magnitude_q = product_q[16] ? 17'(-product_q) : 17'(product_q);
  assign tolerance   = 21'(cfo_tol) * 21'(product_i[15:0]);
  assign cfo_fail    = cfo_state == CFO_TEST && (product_i[16] || product_i == 17'd0 || {2'b00, magnitude_q, 2'b00} > tolerance);

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      cfo_state <= CFO_IDLE;
      cfo_done  <= 1'b0;
      cfo_low   <= '0;
      cfo_high  <= '0;
      cfo_index <= '0;
    end else begin
      case (cfo_state)
        CFO_IDLE: begin
          if (search_start) begin
            cfo_done <= 1'b0;
          end
          if (round_end && round_end_index == 4'd0) begin
            cfo_low   <= 4'd0;
            cfo_high  <= 4'd1;
            cfo_state <= CFO_ASK_A;
          end
        end
        CFO_ASK_A: begin
          cfo_index <= cfo_low;
          cfo_state <= CFO_WAIT_A;
        end
        CFO_WAIT_A: begin
          cfo_index <= cfo_high;
          cfo_state <= CFO_TAKE_A;
        end
        CFO_TAKE_A: begin
          cfo_state <= CFO_WAIT_B;
        end
        CFO_WAIT_B: begin
          cfo_state <= CFO_TAKE_B;
        end
        CFO_TAKE_B: begin
          cfo_state <= CFO_REAL_1;
        end
        CFO_REAL_1: begin
          cfo_state <= CFO_REAL_2;
        end
        CFO_REAL_2: begin
          cfo_state <= CFO_IMAG_1;
        end
        CFO_IMAG_1: begin
          cfo_state <= CFO_IMAG_2;
        end
        CFO_IMAG_2: begin
          cfo_state <= CFO_TEST;
        end
        default: begin
          if (cfo_high != 4'd15) begin
            cfo_high  <= cfo_high + 4'd1;
            cfo_index <= cfo_high + 4'd1;
            cfo_state <= CFO_WAIT_B;
          end else if (cfo_low != 4'd14) begin
            cfo_low   <= cfo_low + 4'd1;
            cfo_high  <= cfo_low + 4'd2;
            cfo_state <= CFO_ASK_A;
          end else begin
            cfo_done  <= 1'b1;
            cfo_state <= CFO_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_root) begin
    case (cfo_state)
      CFO_TAKE_A: begin
        a_i <= cfo_reduced_i;
        a_q <= cfo_reduced_q;
      end
      CFO_TAKE_B: begin
        b_i <= cfo_reduced_i;
        b_q <= cfo_reduced_q;
      end
      CFO_REAL_1: begin
        product_i <= 17'(cfo_product);
      end
      CFO_REAL_2: begin
        product_i <= product_i + 17'(cfo_product);
      end
      CFO_IMAG_1: begin
        product_q <= 17'(cfo_product);
      end
      CFO_IMAG_2: begin
        product_q <= product_q - 17'(cfo_product);
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Links
  // ------------------------------------------------------------------
  // Every pair starts linked at the search start. A failed score at the
  // end of its round, or a failed CFO test, clears it.

  logic [14:0] cfo_low_hot;
  logic [15:1] cfo_high_hot;
  logic [14:0] round_hot;
  logic [15:0] adjacent [16];

  always_comb begin
    for (int s = 0; s < 15; s++) begin
      cfo_low_hot[s]      = cfo_fail && cfo_low == 4'(s);
      cfo_high_hot[s + 1] = cfo_high == 4'(s + 1);
      round_hot[s]        = round_end && round_end_index == 4'(s);
    end
  end

  for (genvar a = 0; a < 16; a++) begin : g_row
    assign adjacent[a][a] = 1'b0;
    for (genvar b = a + 1; b < 16; b++) begin : g_column
      localparam int ROUND = round_of(a, b);
      localparam int UNIT  = unit_of(a, b);
      logic link;

      always_ff @(posedge clk_root) begin
        if (search_start) begin
          link <= 1'b1;
        end else if ((round_hot[ROUND] && !score_pass[UNIT]) || (cfo_low_hot[a] && cfo_high_hot[b])) begin
          link <= 1'b0;
        end
      end

      assign adjacent[a][b] = link;
      assign adjacent[b][a] = link;
    end
  end

  // ------------------------------------------------------------------
  // Components
  // ------------------------------------------------------------------
  // Components are grown from the lowest subchannel not yet visited, so
  // they are found in ascending order of their lowest subchannel. The
  // last result is the one after which no masked subchannel is left.

  typedef enum logic [2:0] {
    MATCH_IDLE,
    MATCH_SEED,
    MATCH_GROW,
    MATCH_SHAPE,
    MATCH_CHECK,
    MATCH_OFFER
  } match_state_t;

  match_state_t match_state;
  logic         rounds_done;
  logic [15:0]  visited;
  logic [15:0]  reach;
  logic [15:0]  grown;

  always_comb begin
    grown = reach;
    for (int j = 0; j < 16; j++) begin
      if (reach[j]) begin
        grown = grown | adjacent[j];
      end
    end
  end

  // ------------------------------------------------------------------
  // Channel of a component
  // ------------------------------------------------------------------
  logic [3:0]  lowest;
  logic [3:0]  highest;
  logic [3:0]  spread;
  logic [2:0]  width;
  logic [3:0]  block_start;
  logic [15:0] block;

  always_comb begin
    lowest  = '0;
    highest = '0;
    for (int s = 15; s >= 0; s--) begin
      if (reach[s]) begin
        lowest = 4'(s);
      end
    end
    for (int s = 0; s < 16; s++) begin
      if (reach[s]) begin
        highest = 4'(s);
      end
    end
  end

  assign spread = lowest ^ highest;

  always_comb begin
    width = 3'd0;
    for (int b = 0; b < 4; b++) begin
      if (spread[b]) begin
        width = 3'(b + 1);
      end
    end
  end

  assign block_start = lowest & ~4'((5'd1 << width) - 5'd1);
  assign block       = 16'((17'd1 << (5'd1 << width)) - 17'd1) << block_start;

  // ------------------------------------------------------------------
  // Puncturing rules
  // ------------------------------------------------------------------
  logic [15:0] shape_occupied;
  logic [15:0] shape_punctured;
  logic [3:0]  shape_position;
  logic [2:0]  shape_width;
  logic [15:0] relative;
  logic [7:0]  unit_40;
  logic        half_40;
  logic [3:0]  count_20;
  logic [3:0]  count_40;
  logic [3:0]  count_40_high;
  logic [3:0]  count_40_low;
  logic        pair_20;
  logic        pair_40;
  logic        legal;

  assign relative = shape_punctured >> shape_position;

  always_comb begin
    count_20      = '0;
    count_40      = '0;
    count_40_high = '0;
    count_40_low  = '0;
    for (int i = 0; i < 8; i++) begin
      unit_40[i] = relative[2*i] & relative[2*i + 1];
      count_20   = count_20 + 4'(relative[i]);
      count_40   = count_40 + 4'(unit_40[i]);
    end
    for (int i = 2; i < 8; i++) begin
      count_40_high = count_40_high + 4'(unit_40[i]);
    end
    for (int i = 0; i < 6; i++) begin
      count_40_low = count_40_low + 4'(unit_40[i]);
    end
  end

  assign half_40 = |(relative[15:0] & ~{unit_40[7], unit_40[7], unit_40[6], unit_40[6],
                                        unit_40[5], unit_40[5], unit_40[4], unit_40[4],
                                        unit_40[3], unit_40[3], unit_40[2], unit_40[2],
                                        unit_40[1], unit_40[1], unit_40[0], unit_40[0]});
  assign pair_20 = relative[7:0] == 8'h03 || relative[7:0] == 8'h0C || relative[7:0] == 8'h30 || relative[7:0] == 8'hC0;
  assign pair_40 = unit_40 == 8'h03 || unit_40 == 8'h0C || unit_40 == 8'h30 || unit_40 == 8'hC0;

  always_comb begin
    case (shape_width)
      3'd0, 3'd1: legal = 1'b1;
      3'd2:       legal = count_20 <= 4'd1;
      3'd3:       legal = count_20 <= 4'd1 || pair_20;
      default:    legal = !half_40 && (count_40 <= 4'd1 || pair_40
                                       || (unit_40[1:0] == 2'b11 && count_40_high == 4'd1)
                                       || (unit_40[7:6] == 2'b11 && count_40_low == 4'd1));
    endcase
  end

  // ------------------------------------------------------------------
  // Match sequence and result port
  // ------------------------------------------------------------------
  assign search_done = result_valid && result_ready && result_last;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      match_state  <= MATCH_IDLE;
      rounds_done  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (search_start) begin
        rounds_done <= 1'b0;
      end else if (round_end && round_end_index == 4'd14) begin
        rounds_done <= 1'b1;
      end
      case (match_state)
        MATCH_IDLE: begin
          if (rounds_done && cfo_done) begin
            rounds_done <= 1'b0;
            match_state <= MATCH_SEED;
          end
        end
        MATCH_SEED: begin
          match_state <= MATCH_GROW;
        end
        MATCH_GROW: begin
          if (grown == reach) begin
            match_state <= |(reach & search_mask) ? MATCH_SHAPE : MATCH_SEED;
          end
        end
        MATCH_SHAPE: begin
          match_state <= MATCH_CHECK;
        end
        MATCH_CHECK: begin
          result_valid <= 1'b1;
          match_state  <= MATCH_OFFER;
        end
        default: begin
          if (result_ready) begin
            result_valid <= 1'b0;
            match_state  <= result_last ? MATCH_IDLE : MATCH_SEED;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_root) begin
    case (match_state)
      MATCH_IDLE: begin
        visited <= '0;
      end
      MATCH_SEED: begin
        reach <= ~visited & (visited + 16'd1);
      end
      MATCH_GROW: begin
        reach <= grown;
        if (grown == reach) begin
          visited <= visited | reach;
        end
      end
      MATCH_SHAPE: begin
        shape_occupied  <= reach;
        shape_punctured <= block & ~reach;
        shape_position  <= block_start;
        shape_width     <= width;
      end
      MATCH_CHECK: begin
        result_occupied  <= shape_occupied;
        result_punctured <= shape_punctured;
        result_position  <= shape_position;
        result_bandwidth <= shape_width;
        result_legal     <= legal;
        result_time      <= search_tlast;
        result_last      <= (search_mask & ~visited) == 16'd0;
      end
      default: begin
      end
    endcase
  end

endmodule
