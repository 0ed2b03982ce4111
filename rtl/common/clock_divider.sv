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
  logic       strobe_check;
  logic [1:0] count;
  (* keep *) logic [1:0] phase;

  // Reset as seen on the root clock
  sync_cell u_rst_sync (
    .clk (clk_root),
    .d   (rst_n),
    .q   (radio_running)
  );

  // The strobe is registered on a leaf of the root tree before it reaches
  // the phase counter. The counter's flops are the sources of the divided
  // trees and are clocked ahead of the root leaves, so an input path
  // straight into them would lose the root tree's insertion delay. A
  // strobe sampled on one edge therefore sets the count to 2 on the next
  // edge.
  always_ff @(posedge clk_root) begin
    strobe_load  <= div_sync & ~radio_running;
    strobe_check <= div_sync & radio_running;
  end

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

  // A copy of the counter on the root tree serves the strobe check, so
  // that no data path leaves the counter's early flops for a root leaf
  // (such a path would need the root tree's whole insertion delay as hold
  // padding). Both counters take the same strobe and agree from the first
  // strobe on; the copy is kept apart from the counter in synthesis.
  always_ff @(posedge clk_root) begin
    if (strobe_load) begin
      phase <= 2'd2;
    end
    else begin
      phase <= phase + 2'd1;
    end
  end

  // A strobe taken out of reset agrees with the running phase when the
  // count is about to enter 2 on the next edge.
  assign sync_mismatch = strobe_check & (phase != 2'd1);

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

  // While the radio side runs, every clk_qtr rising edge is a clk_half
  // rising edge
  assert property (@(posedge clk_root) $past(radio_running) && $rose(count[1]) |-> $fell(count[0]));

  // The copy agrees with the counter once a strobe has loaded both
  assert property (@(posedge clk_root) $past(strobe_load) |-> phase == count);
  assert property (@(posedge clk_root) (phase == count) |=> (phase == count));

endmodule
