// ======================================================================
// crossbar.sv
// SRAM read data to pair unit operands
// ======================================================================

module crossbar (
  input  logic              clk_root,
  input  logic              radio_rst_n,

  input  logic              read_step,
  input  logic [3:0]        read_round,
  input  logic [16*8-1:0]   ram_mf,

  output logic [8*8-1:0]    operand_a,
  output logic [8*8-1:0]    operand_b,
  output logic              operand_step,
  output logic              operand_tag
);

  // ------------------------------------------------------------------
  // Circle schedule
  // ------------------------------------------------------------------
  function automatic logic [3:0] low_member(input logic [3:0] round, input int unit);
    logic [4:0] plus;
    logic [4:0] minus;
    plus  = 5'(round) + 5'(unit);
    minus = 5'(round) + 5'(15 - unit);
    if (plus >= 5'd15) begin
      plus = plus - 5'd15;
    end
    if (minus >= 5'd15) begin
      minus = minus - 5'd15;
    end
    if (unit == 0) begin
      return round;
    end
    return (plus < minus) ? plus[3:0] : minus[3:0];
  endfunction

  function automatic logic [3:0] high_member(input logic [3:0] round, input int unit);
    logic [4:0] plus;
    logic [4:0] minus;
    plus  = 5'(round) + 5'(unit);
    minus = 5'(round) + 5'(15 - unit);
    if (plus >= 5'd15) begin
      plus = plus - 5'd15;
    end
    if (minus >= 5'd15) begin
      minus = minus - 5'd15;
    end
    if (unit == 0) begin
      return 4'd15;
    end
    return (plus < minus) ? minus[3:0] : plus[3:0];
  endfunction

  function automatic bit can_take(input int unit, input logic [3:0] sub, input bit high);
    for (int r = 0; r < 15; r++) begin
      if (high && high_member(4'(r), unit) == sub) begin
        return 1'b1;
      end
      if (!high && low_member(4'(r), unit) == sub) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Step and round tag, aligned with the read data
  // ------------------------------------------------------------------
  logic step_read;
  logic tag_read;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      step_read    <= 1'b0;
      tag_read     <= 1'b1;
      operand_step <= 1'b0;
      operand_tag  <= 1'b1;
    end else begin
      step_read    <= read_step;
      tag_read     <= read_round[0];
      operand_step <= step_read;
      operand_tag  <= tag_read;
    end
  end

  // ------------------------------------------------------------------
  // One-hot selects and AND-OR operand registers
  // ------------------------------------------------------------------
  // The selects are decoded from the round of the launched read and
  // registered in each unit, so they are settled when the read data
  // arrives. Round 15 (the flush) selects nothing and gives zero operands.

  logic round_valid;

  assign round_valid = read_round != 4'd15;

  for (genvar u = 0; u < 8; u++) begin : g_unit
    logic [15:0] select_a;
    logic [15:0] select_b;
    logic [7:0]  next_a;
    logic [7:0]  next_b;

    for (genvar s = 0; s < 16; s++) begin : g_source
      if (can_take(u, 4'(s), 1'b0)) begin : g_low
        always_ff @(posedge clk_root) begin
          select_a[s] <= round_valid && low_member(read_round, u) == 4'(s);
        end
      end else begin : g_no_low
        assign select_a[s] = 1'b0;
      end

      if (can_take(u, 4'(s), 1'b1)) begin : g_high
        always_ff @(posedge clk_root) begin
          select_b[s] <= round_valid && high_member(read_round, u) == 4'(s);
        end
      end else begin : g_no_high
        assign select_b[s] = 1'b0;
      end
    end

    always_comb begin
      next_a = '0;
      next_b = '0;
      for (int s = 0; s < 16; s++) begin
        next_a = next_a | ({8{select_a[s]}} & ram_mf[8*s +: 8]);
        next_b = next_b | ({8{select_b[s]}} & ram_mf[8*s +: 8]);
      end
    end

    always_ff @(posedge clk_root) begin
      operand_a[8*u +: 8] <= next_a;
      operand_b[8*u +: 8] <= next_b;
    end
  end

endmodule
