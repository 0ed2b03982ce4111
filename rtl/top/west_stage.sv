// ----------------------------------------------------------------------
// west_stage.sv
// West sample port register of one lane
// ----------------------------------------------------------------------

module west_stage (
  input  logic        clk_qtr,
  input  logic        radio_rst_n,
  input  logic        port_valid,
  input  logic [2:0]  port_stream,
  input  logic [23:0] port_iq,
  output logic        lane_valid,
  output logic [2:0]  lane_stream,
  output logic [23:0] lane_iq
);

  always_ff @(posedge clk_qtr) begin
    if (!radio_rst_n) begin
      lane_valid  <= 1'b0;
      lane_stream <= 3'd0;
      lane_iq     <= 24'd0;
    end
    else begin
      lane_valid  <= port_valid;
      lane_stream <= port_stream;
      lane_iq     <= port_iq;
    end
  end

endmodule
