// ----------------------------------------------------------------------
// lag64_correlator.sv
// Product of each sample with its lag-64 conjugate
// ----------------------------------------------------------------------

module lag64_correlator (
  input  logic               clk_half,

  input  logic [11:0]        tap_sample,
  input  logic [11:0]        tap_64,

  output logic signed [12:0] lag_i,
  output logic signed [12:0] lag_q
);

  logic signed [5:0]       x_i;
  logic signed [5:0]       x_q;
  logic signed [5:0]       old_i;
  logic signed [5:0]       old_q;

  logic signed [11:0]      product_ii;
  logic signed [11:0]      product_qq;
  logic signed [11:0]      product_qi;
  logic signed [11:0]      product_iq;

  logic signed [12:0]      sum_i;
  logic signed [12:0]      sum_q;
  logic [1:0][12:0]        delay_i;
  logic [1:0][12:0]        delay_q;

  assign x_i   = tap_sample[11:6];
  assign x_q   = tap_sample[5:0];
  assign old_i = tap_64[11:6];
  assign old_q = tap_64[5:0];

  // Products
  always_ff @(posedge clk_half) begin
    product_ii <= x_i * old_i;
    product_qq <= x_q * old_q;
    product_qi <= x_q * old_i;
    product_iq <= x_i * old_q;
  end

  // x * conj(tap 64)
  always_ff @(posedge clk_half) begin
    sum_i <= product_ii + product_qq;
    sum_q <= product_qi - product_iq;
  end

  // Align with the other units
  always_ff @(posedge clk_half) begin
    delay_i[0] <= sum_i;
    delay_q[0] <= sum_q;
    delay_i[1] <= delay_i[0];
    delay_q[1] <= delay_q[0];
    lag_i      <= delay_i[1];
    lag_q      <= delay_q[1];
  end

endmodule
