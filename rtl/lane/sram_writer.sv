// ----------------------------------------------------------------------
// sram_writer.sv
// Holds each completed word on the SRAM ports
// ----------------------------------------------------------------------

module sram_writer (
  input  logic             clk_root,
  input  logic             reset_n,

  input  logic [1:0]       word_toggle,
  input  logic [1:0][7:0]  word_addr,
  input  logic [1:0][31:0] word_data,

  output logic             sram_seq0,
  output logic [7:0]       sram_addr0,
  output logic [31:0]      sram_data0,
  output logic             sram_seq1,
  output logic [7:0]       sram_addr1,
  output logic [31:0]      sram_data1
);

  // Take a word once when its toggle differs from the port's copy
  always_ff @(posedge clk_root) begin
    if (!reset_n) begin
      sram_seq0  <= 1'b0;
      sram_addr0 <= 8'd0;
      sram_data0 <= 32'd0;
    end else if (word_toggle[0] != sram_seq0) begin
      sram_seq0  <= word_toggle[0];
      sram_addr0 <= word_addr[0];
      sram_data0 <= word_data[0];
    end
  end

  always_ff @(posedge clk_root) begin
    if (!reset_n) begin
      sram_seq1  <= 1'b0;
      sram_addr1 <= 8'd0;
      sram_data1 <= 32'd0;
    end else if (word_toggle[1] != sram_seq1) begin
      sram_seq1  <= word_toggle[1];
      sram_addr1 <= word_addr[1];
      sram_data1 <= word_data[1];
    end
  end

endmodule
