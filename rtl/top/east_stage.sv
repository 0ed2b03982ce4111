// ----------------------------------------------------------------------
// east_stage.sv
// East pass-through port register of one lane
// ----------------------------------------------------------------------

module east_stage (
  input  logic        clk_qtr,
  input  logic        radio_rst_n,
  input  logic        lane_valid,
  input  logic [2:0]  lane_stream,
  input  logic [23:0] lane_iq,
  output logic        port_valid,
  output logic [2:0]  port_stream,
  output logic [23:0] port_iq
);

  always_ff @(posedge clk_qtr) begin
    if (!radio_rst_n) begin
      port_valid  <= 1'b0;
      port_stream <= 3'd0;
      port_iq     <= 24'd0;
    end
    else begin
      port_valid  <= lane_valid;
      port_stream <= lane_stream;
      port_iq     <= lane_iq;
    end
  end

endmodule
