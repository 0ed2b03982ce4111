// ----------------------------------------------------------------------
// lane_passthrough.sv
// Two-stage west to east sample pass-through
// ----------------------------------------------------------------------

module lane_passthrough (
  input  logic        clk_qtr,
  input  logic        reset_n,

  input  logic        west_valid,
  input  logic [2:0]  west_stream,
  input  logic [23:0] west_iq,

  output logic        west_valid_q,
  output logic [2:0]  west_stream_q,
  output logic [23:0] west_iq_q,

  output logic        east_valid,
  output logic [2:0]  east_stream,
  output logic [23:0] east_iq
);

  // West port stage
  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      west_valid_q  <= 1'b0;
      west_stream_q <= 3'd0;
      west_iq_q     <= 24'd0;
    end else begin
      west_valid_q  <= west_valid;
      west_stream_q <= west_stream;
      west_iq_q     <= west_iq;
    end
  end

  // East port stage
  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      east_valid  <= 1'b0;
      east_stream <= 3'd0;
      east_iq     <= 24'd0;
    end else begin
      east_valid  <= west_valid_q;
      east_stream <= west_stream_q;
      east_iq     <= west_iq_q;
    end
  end

endmodule
