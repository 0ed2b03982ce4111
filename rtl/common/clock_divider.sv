// ----------------------------------------------------------------------
// clock_divider.sv
// Divide-by-two and divide-by-four radio clocks
// ----------------------------------------------------------------------

module clock_divider (
  input  logic clk_root,
  input  logic rst_n,
  input  logic div_sync,
  output logic clk_half,
  output logic clk_qtr,
  output logic sync_mismatch
);

  logic       radio_running;
  logic       strobe_load;
  logic [1:0] count;

  // Reset as seen on the root clock
  sync_cell u_rst_sync (
    .clk (clk_root),
    .d   (rst_n),
    .q   (radio_running)
  );

  // Strobe check
  assign strobe_load   = div_sync & ~radio_running;
  assign sync_mismatch = div_sync & radio_running & (count != 2'd1);

  // The phase counter has no reset. Its phase is set by the first
  // div_sync strobe taken while the radio side is in reset.
  always_ff @(posedge clk_root) begin
    if (strobe_load) begin
      count <= 2'd2;
    end
    else begin
      count <= count + 2'd1;
    end
  end

  // Generated clocks are defined on these driver outputs, because one on
  // a register output stops the clock tree builder
  INVx4_ASAP7_75t_L u_half_driver (
    .A (count[0]),
    .Y (clk_half)
  );

  BUFx4_ASAP7_75t_L u_qtr_driver (
    .A (count[1]),
    .Y (clk_qtr)
  );

  // Every clk_qtr rising edge is a clk_half rising edge
  assert property (@(posedge clk_root) $past(radio_running) && $rose(count[1]) |-> $fell(count[0]));

endmodule
