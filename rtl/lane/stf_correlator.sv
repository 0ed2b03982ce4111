// ----------------------------------------------------------------------
// stf_correlator.sv
// Multiplexed L-STF delay-and-correlate detector
// ----------------------------------------------------------------------

module stf_correlator (
  input  logic        clk_half,
  input  logic        reset_n,

  input  logic [3:0]  stf_ratio,
  input  logic [7:0]  stf_min_len,
  input  logic [7:0]  stf_energy_min,

  input  logic        tap_valid,
  input  logic [2:0]  tap_stream,
  input  logic [11:0] tap_sample,
  input  logic [11:0] tap_16,
  input  logic [11:0] tap_32,
  input  logic [11:0] tap_48,

  output logic        stf_valid,
  output logic [2:0]  stf_stream,
  output logic        stf_hit,
  output logic [11:0] stf_power
);

  logic signed [5:0]  x_i;
  logic signed [5:0]  x_q;
  logic signed [5:0]  lag16_i;
  logic signed [5:0]  lag16_q;
  logic signed [5:0]  lag32_i;
  logic signed [5:0]  lag32_q;
  logic signed [5:0]  lag48_i;
  logic signed [5:0]  lag48_q;
  logic signed [11:0] square_x_i;
  logic signed [11:0] square_x_q;
  logic signed [11:0] square_lag32_i;
  logic signed [11:0] square_lag32_q;

  logic               product_valid;
  logic [2:0]         product_stream;
  logic signed [11:0] new_ii;
  logic signed [11:0] new_qq;
  logic signed [11:0] new_qi;
  logic signed [11:0] new_iq;
  logic signed [11:0] old_ii;
  logic signed [11:0] old_qq;
  logic signed [11:0] old_qi;
  logic signed [11:0] old_iq;
  logic [11:0]        power_new;
  logic [11:0]        power_old;

  logic               delta_valid;
  logic [2:0]         delta_stream;
  logic signed [13:0] delta_correlation_i;
  logic signed [13:0] delta_correlation_q;
  logic signed [12:0] delta_energy;
  logic [11:0]        delta_power;

  logic signed [17:0] correlation_i [8];
  logic signed [17:0] correlation_q [8];
  logic [16:0]        energy [8];
  logic signed [17:0] correlation_next_i;
  logic signed [17:0] correlation_next_q;
  logic [16:0]        energy_next;

  logic               updated_valid;
  logic [2:0]         updated_stream;
  logic signed [17:0] updated_correlation_i;
  logic signed [17:0] updated_correlation_q;
  logic [16:0]        updated_energy;
  logic [11:0]        updated_power;

  logic [17:0]        magnitude_i;
  logic [17:0]        magnitude_q;
  logic [21:0]        weighted;
  logic [20:0]        limit;
  logic [11:0]        energy_floor;

  logic               plateau_valid;
  logic [2:0]         plateau_stream;
  logic               plateau;
  logic [11:0]        plateau_power;

  logic [7:0]         run_length [8];
  logic [7:0]         run_now;
  logic [7:0]         run_next;

  assign x_i     = tap_sample[11:6];
  assign x_q     = tap_sample[5:0];
  assign lag16_i = tap_16[11:6];
  assign lag16_q = tap_16[5:0];
  assign lag32_i = tap_32[11:6];
  assign lag32_q = tap_32[5:0];
  assign lag48_i = tap_48[11:6];
  assign lag48_q = tap_48[5:0];

  // Products
  assign square_x_i     = x_i * x_i;
  assign square_x_q     = x_q * x_q;
  assign square_lag32_i = lag32_i * lag32_i;
  assign square_lag32_q = lag32_q * lag32_q;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    product_stream <= tap_stream;
    new_ii         <= x_i * lag16_i;
    new_qq         <= x_q * lag16_q;
    new_qi         <= x_q * lag16_i;
    new_iq         <= x_i * lag16_q;
    old_ii         <= lag32_i * lag48_i;
    old_qq         <= lag32_q * lag48_q;
    old_qi         <= lag32_q * lag48_i;
    old_iq         <= lag32_i * lag48_q;
    power_new      <= square_x_i + square_x_q;
    power_old      <= square_lag32_i + square_lag32_q;
  end

  // Entering minus leaving terms
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    delta_stream        <= product_stream;
    delta_correlation_i <= 14'(new_ii) + 14'(new_qq) - 14'(old_ii) - 14'(old_qq);
    delta_correlation_q <= 14'(new_qi) - 14'(new_iq) - 14'(old_qi) + 14'(old_iq);
    delta_energy        <= 13'(power_new) - 13'(power_old);
    delta_power         <= power_new;
  end

  // Running sums per stream
  assign correlation_next_i = correlation_i[delta_stream] + 18'(delta_correlation_i);
  assign correlation_next_q = correlation_q[delta_stream] + 18'(delta_correlation_q);
  assign energy_next        = energy[delta_stream] + 17'(delta_energy);

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      for (int s = 0; s < 8; s++) begin
        correlation_i[s] <= 18'sd0;
        correlation_q[s] <= 18'sd0;
        energy[s]        <= 17'd0;
      end
    end else if (delta_valid) begin
      correlation_i[delta_stream] <= correlation_next_i;
      correlation_q[delta_stream] <= correlation_next_q;
      energy[delta_stream]        <= energy_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      updated_valid <= 1'b0;
    end else begin
      updated_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    updated_stream        <= delta_stream;
    updated_correlation_i <= correlation_next_i;
    updated_correlation_q <= correlation_next_q;
    updated_energy        <= energy_next;
    updated_power         <= delta_power;
  end

  // Plateau test
  assign magnitude_i  = updated_correlation_i[17] ? 18'(-updated_correlation_i) : 18'(updated_correlation_i);
  assign magnitude_q  = updated_correlation_q[17] ? 18'(-updated_correlation_q) : 18'(updated_correlation_q);
  assign weighted     = {(19'(magnitude_i) + 19'(magnitude_q)), 3'b000};
  assign limit        = stf_ratio * updated_energy;
  assign energy_floor = {stf_energy_min, 4'b0000};

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      plateau_valid <= 1'b0;
    end else begin
      plateau_valid <= updated_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    plateau_stream <= updated_stream;
    plateau        <= (weighted >= 22'(limit)) && (updated_energy >= 17'(energy_floor));
    plateau_power  <= updated_power;
  end

  // Run length and hit
  assign run_now  = run_length[plateau_stream];
  assign run_next = !plateau ? 8'd0 : (run_now == 8'd255) ? run_now : run_now + 8'd1;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      for (int s = 0; s < 8; s++) begin
        run_length[s] <= 8'd0;
      end
    end else if (plateau_valid) begin
      run_length[plateau_stream] <= run_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      stf_valid <= 1'b0;
    end else begin
      stf_valid <= plateau_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    stf_stream <= plateau_stream;
    stf_hit    <= plateau && (run_next >= stf_min_len);
    stf_power  <= plateau_power;
  end

endmodule
