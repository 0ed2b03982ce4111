// ----------------------------------------------------------------------
// reset_control.sv
// Radio reset synchronizer and pipeline
// ----------------------------------------------------------------------

module reset_control (
  input  logic clk_qtr,
  input  logic rst_n,
  output logic lane_rst_n,
  output logic radio_rst_n
);

  logic rst_sync_n;

  sync_cell u_rst_sync (
    .clk (clk_qtr),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // Lanes register lane_rst_n once more, which radio_rst_n matches
  always_ff @(posedge clk_qtr) begin
    lane_rst_n  <= rst_sync_n;
    radio_rst_n <= lane_rst_n;
  end

endmodule
