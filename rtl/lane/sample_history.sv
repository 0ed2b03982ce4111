// ----------------------------------------------------------------------
// sample_history.sv
// Per-stream 64-sample history and delay taps
// ----------------------------------------------------------------------

module sample_history (
  input  logic        clk_half,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        handoff_toggle,
  input  logic [2:0]  handoff_stream,
  input  logic [7:0]  handoff_index,
  input  logic [7:0]  handoff_count,
  input  logic [11:0] handoff_sample,

  output logic        tap_valid,
  output logic [2:0]  tap_stream,
  output logic [7:0]  tap_index,
  output logic [7:0]  tap_count,
  output logic [11:0] tap_sample,
  output logic [11:0] tap_16,
  output logic [11:0] tap_32,
  output logic [11:0] tap_48,
  output logic [11:0] tap_64,
  output logic [62:0] window_sign_i,
  output logic [62:0] window_sign_q
);

  logic             handoff_seen;
  logic             arrival_valid;
  logic [2:0]       arrival_stream;
  logic [7:0]       arrival_index;
  logic [7:0]       arrival_count;
  logic [11:0]      arrival_sample;

  logic [7:0]       shift_enable;
  logic [7:0]       stream_clock;
  logic [7:0][11:0] stream_tap_16;
  logic [7:0][11:0] stream_tap_32;
  logic [7:0][11:0] stream_tap_48;
  logic [7:0][11:0] stream_tap_64;
  logic [7:0][62:0] stream_sign_i;
  logic [7:0][62:0] stream_sign_q;

  // Arrival from clk_qtr, taken once per toggle
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      handoff_seen  <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      handoff_seen  <= handoff_toggle;
      arrival_valid <= handoff_toggle != handoff_seen;
    end
  end

  always_ff @(posedge clk_half) begin
    arrival_stream <= handoff_stream;
    arrival_index  <= handoff_index;
    arrival_count  <= handoff_count;
    arrival_sample <= handoff_sample;
  end

  // Shift registers, clocked only for the arriving stream
  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic [11:0] samples [64];

    assign shift_enable[s] = arrival_valid && arrival_stream == 3'(s);

    clock_gate u_clock_gate (
      .clk       (clk_half),
      .enable    (shift_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stream_clock[s])
    );

    // Odd places hold the complement, so that each flip-flop feeds the
    // next from its inverted output and the chain needs no inverters.
    always_ff @(posedge stream_clock[s]) begin
      samples[0] <= arrival_sample;
      for (int n = 1; n < 64; n++) begin
        samples[n] <= ~samples[n - 1];
      end
    end

    assign stream_tap_16[s] = ~samples[15];
    assign stream_tap_32[s] = ~samples[31];
    assign stream_tap_48[s] = ~samples[47];
    assign stream_tap_64[s] = ~samples[63];

    for (genvar j = 0; j < 63; j++) begin : g_sign
      if (j % 2 == 1) begin : g_odd
        assign stream_sign_i[s][j] = ~samples[62 - j][11];
        assign stream_sign_q[s][j] = ~samples[62 - j][5];
      end else begin : g_even
        assign stream_sign_i[s][j] = samples[62 - j][11];
        assign stream_sign_q[s][j] = samples[62 - j][5];
      end
    end
  end

  // Tap registers, masked while the stream is younger than the lag
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    tap_stream    <= arrival_stream;
    tap_index     <= arrival_index;
    tap_count     <= arrival_count;
    tap_sample    <= arrival_sample;
    tap_16        <= (arrival_count >= 8'd16) ? stream_tap_16[arrival_stream] : 12'd0;
    tap_32        <= (arrival_count >= 8'd32) ? stream_tap_32[arrival_stream] : 12'd0;
    tap_48        <= (arrival_count >= 8'd48) ? stream_tap_48[arrival_stream] : 12'd0;
    tap_64        <= (arrival_count >= 8'd64) ? stream_tap_64[arrival_stream] : 12'd0;
    window_sign_i <= stream_sign_i[arrival_stream];
    window_sign_q <= stream_sign_q[arrival_stream];
  end

endmodule
