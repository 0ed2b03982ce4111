// ======================================================================
// cfo_accumulator.sv
// Lag-64 sums of round 0 and their reduction
// ======================================================================

module cfo_accumulator (
  input  logic              clk_root,

  input  logic              clear,
  input  logic              step,
  input  logic [4:0]        window,
  input  logic [16*3-1:0]   offset,
  input  logic [16*20-1:0]  ram_lag,

  input  logic [3:0]        read_index,
  output logic [7:0]        reduced_i,
  output logic [7:0]        reduced_q
);

  // ------------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------------
  // The lag fields are registered beside each macro, zeroed outside the
  // window, so the adders do not share the cycle of the SRAM read.
  // window[k] marks the 64 words that end k words after t0. Sixteen bits
  // hold every sum of 64 ten-bit fields.

  logic [15:0][15:0] sum_i;
  logic [15:0][15:0] sum_q;
  logic [15:0][9:0]  lag_i;
  logic [15:0][9:0]  lag_q;

  for (genvar s = 0; s < 16; s++) begin : g_sum
    logic take;

    assign take = step && window[offset[3*s +: 3]];

    always_ff @(posedge clk_root) begin
      lag_i[s] <= take ? ram_lag[20*s + 10 +: 10] : 10'd0;
      lag_q[s] <= take ? ram_lag[20*s +: 10] : 10'd0;
    end

    always_ff @(posedge clk_root) begin
      if (clear) begin
        sum_i[s] <= '0;
        sum_q[s] <= '0;
      end else begin
        sum_i[s] <= sum_i[s] + {{6{lag_i[s][9]}}, lag_i[s]};
        sum_q[s] <= sum_q[s] + {{6{lag_q[s][9]}}, lag_q[s]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Reduction of the selected sum to 8 bits
  // ------------------------------------------------------------------
  logic signed [15:0] pick_i;
  logic signed [15:0] pick_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic [15:0]        magnitude;
  logic [4:0]         length;
  logic [3:0]         shift;

  assign pick_i = sum_i[read_index];
  assign pick_q = sum_q[read_index];

  // -32768 has magnitude 32768, which still fits 16 unsigned bits
  assign magnitude_i = pick_i[15] ? 16'(-pick_i) : pick_i;
  assign magnitude_q = pick_q[15] ? 16'(-pick_q) : pick_q;
  assign magnitude   = magnitude_i | magnitude_q;

  always_comb begin
    length = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (magnitude[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  assign shift = (length > 5'd7) ? 4'(length - 5'd7) : 4'd0;

  always_ff @(posedge clk_root) begin
    reduced_i <= 8'(pick_i >>> shift);
    reduced_q <= 8'(pick_q >>> shift);
  end

endmodule
