// ----------------------------------------------------------------------
// ltf_matched_filter.sv
// Multiplexed L-LTF sign matched filter
// ----------------------------------------------------------------------

module ltf_matched_filter
  import lane_pkg::*;
(
  input  logic        clk_half,

  input  logic [7:0]  tap_count,
  input  logic        current_sign_i,
  input  logic        current_sign_q,
  input  logic [62:0] window_sign_i,
  input  logic [62:0] window_sign_q,

  output logic [5:0]  mf_half
);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = 5'd0;
    for (int b = 0; b < 16; b++) begin
      count_ones = count_ones + 5'(bits[b]);
    end
  endfunction

  function automatic logic [3:0] magnitude(input logic signed [4:0] value);
    magnitude = value[4] ? 4'(-value) : 4'(value);
  endfunction

  logic [63:0]             sign_i;
  logic [63:0]             sign_q;
  logic [63:0]             miss_real_i;
  logic [63:0]             miss_real_q;
  logic [63:0]             miss_imag_i;
  logic [63:0]             miss_imag_q;
  logic [3:0][4:0]         ones_real_i;
  logic [3:0][4:0]         ones_real_q;
  logic [3:0][4:0]         ones_imag_i;
  logic [3:0][4:0]         ones_imag_q;
  logic [3:0][6:0]         real_plus_imag;
  logic [3:0][6:0]         real_minus_imag;

  logic                    section_ready;
  logic signed [4:0]       section_plus [4];
  logic signed [4:0]       section_minus [4];
  logic [3:0][3:0]         section_half;

  logic [5:0]              total_half;
  logic [2:0][5:0]         mf_delay;

  // Window, oldest first, with the current sample on top
  assign sign_i = {current_sign_i, window_sign_i};
  assign sign_q = {current_sign_q, window_sign_q};

  // Sign mismatches against the reference
  assign miss_real_i = sign_i ^ LTF_SIGN_REAL;
  assign miss_real_q = sign_q ^ LTF_SIGN_IMAG;
  assign miss_imag_i = sign_i ^ LTF_SIGN_IMAG;
  assign miss_imag_q = sign_q ^ LTF_SIGN_REAL;

  // Section sums R = 16 - ones_real_i - ones_real_q and I = ones_imag_i - ones_imag_q.
  // R and I always have the same parity, so mf is even. The halves of R + I and
  // R - I are registered instead, and |R| + |I| = max(|R + I|, |R - I|).
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ones_real_i[m] = count_ones(miss_real_i[16 * m +: 16]);
      ones_real_q[m] = count_ones(miss_real_q[16 * m +: 16]);
      ones_imag_i[m] = count_ones(miss_imag_i[16 * m +: 16]);
      ones_imag_q[m] = count_ones(miss_imag_q[16 * m +: 16]);
      real_plus_imag[m]  = 7'd16 - 7'(ones_real_i[m]) - 7'(ones_real_q[m]) + 7'(ones_imag_i[m]) - 7'(ones_imag_q[m]);
      real_minus_imag[m] = 7'd16 - 7'(ones_real_i[m]) - 7'(ones_real_q[m]) - 7'(ones_imag_i[m]) + 7'(ones_imag_q[m]);
    end
  end

  always_ff @(posedge clk_half) begin
    section_ready <= tap_count >= 8'd63;
    for (int m = 0; m < 4; m++) begin
      section_plus[m]  <= real_plus_imag[m][5:1];
      section_minus[m] <= real_minus_imag[m][5:1];
    end
  end

  // Half magnitude per section
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (magnitude(section_plus[m]) > magnitude(section_minus[m])) begin
        section_half[m] = magnitude(section_plus[m]);
      end else begin
        section_half[m] = magnitude(section_minus[m]);
      end
    end
  end

  assign total_half = 6'(section_half[0]) + 6'(section_half[1]) + 6'(section_half[2]) + 6'(section_half[3]);

  // Half magnitude, zero until the window is full
  always_ff @(posedge clk_half) begin
    mf_delay[0] <= section_ready ? total_half : 6'd0;
    mf_delay[1] <= mf_delay[0];
    mf_delay[2] <= mf_delay[1];
    mf_half     <= mf_delay[2];
  end

endmodule
