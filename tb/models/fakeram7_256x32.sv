// ======================================================================
// fakeram7_256x32.sv
// Simulation model of the 256x32 SRAM macro
// ======================================================================

// A write replaces the word. A read registers the addressed word on
// rd_out at the clock edge. After a cycle that was not a read (ce_in low,
// or a write), and for a word never written, rd_out is unknown. Verilator
// has no unknown value, so it reads FILL there instead.

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

`ifdef VERILATOR
  localparam logic [31:0] FILL = 32'hDEAD_BEEF;
`else
  localparam logic [31:0] FILL = 32'hxxxx_xxxx;
`endif

  logic [31:0]  mem [256];
  logic [255:0] written;

  initial begin
    written = '0;
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in]     <= wd_in;
      written[addr_in] <= 1'b1;
      rd_out           <= FILL;
    end else if (ce_in) begin
      rd_out <= written[addr_in] ? mem[addr_in] : FILL;
    end else begin
      rd_out <= FILL;
    end
  end

endmodule
