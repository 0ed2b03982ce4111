// ======================================================================
// sram_bank.sv
// Sixteen subchannel SRAMs with their write slots
// ======================================================================

module sram_bank (
  input  logic              clk_root,
  input  logic              radio_rst_n,

  input  logic [15:0]       lane_seq,
  input  logic [16*8-1:0]   lane_addr,
  input  logic [16*32-1:0]  lane_data,

  input  logic              read_enable,
  input  logic [7:0]        read_address,
  output logic              slot_next,

  output logic [16*8-1:0]   ram_mf,
  output logic [16*20-1:0]  ram_lag
);

  // ------------------------------------------------------------------
  // Lane word capture
  // ------------------------------------------------------------------
  logic [15:0]       captured_seq;
  logic [15:0]       written_seq;
  logic [16*8-1:0]   captured_addr;
  logic [16*32-1:0]  captured_data;

  always_ff @(posedge clk_root) begin
    captured_addr <= lane_addr;
    captured_data <= lane_data;
  end

  // ------------------------------------------------------------------
  // Write slot every sixteenth cycle
  // ------------------------------------------------------------------
  logic [3:0] slot_count;
  logic       slot;

  assign slot_next = slot_count == 4'd14;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      slot_count   <= '0;
      slot         <= 1'b0;
      captured_seq <= '0;
      written_seq  <= '0;
    end else begin
      slot_count   <= slot_count + 4'd1;
      slot         <= slot_next;
      captured_seq <= lane_seq;
      if (slot) begin
        written_seq <= captured_seq;
      end
    end
  end

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------
  logic [15:0] pending;

  assign pending = captured_seq ^ written_seq;

  for (genvar s = 0; s < 16; s++) begin : g_ram
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign ce   = slot ? pending[s] : read_enable;
    assign we   = slot & pending[s];
    assign addr = slot ? captured_addr[8*s +: 8] : read_address;

    sram_256x32 u_sram (
      .clk   (clk_root),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (captured_data[32*s +: 32]),
      .rdata (rdata)
    );

    // bitlen(esum) in bits 3:0 is not used by the search
    assign ram_lag[20*s +: 20] = rdata[31:12];
    assign ram_mf[8*s +: 8]    = rdata[11:4];
  end

endmodule
