// ----------------------------------------------------------------------
// input_quantizer.sv
// Framing, sample counts and 6-bit gain-tracking quantizer
// ----------------------------------------------------------------------

module input_quantizer (
  input  logic        clk_qtr,
  input  logic        reset_n,

  input  logic        sample_valid,
  input  logic [2:0]  sample_stream,
  input  logic [23:0] sample_iq,

  output logic        handoff_toggle,
  output logic [2:0]  handoff_stream,
  output logic [7:0]  handoff_index,
  output logic [7:0]  handoff_count,
  output logic [11:0] handoff_sample
);

  function automatic logic [3:0] bit_length(input logic [12:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 13; b++) begin
      if (value[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  endfunction

  function automatic logic [5:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd31) begin
      saturate = 6'b011111;
    end else if (value < -12'sd32) begin
      saturate = 6'b100000;
    end else begin
      saturate = value[5:0];
    end
  endfunction

  logic               framed;
  logic [7:0]         sample_index;
  logic [7:0]         stream_count [8];
  logic [16:0]        gain [8];

  logic               take;
  logic [7:0]         index_next;
  logic [7:0]         count_now;
  logic [7:0]         count_next;
  logic [16:0]        gain_now;
  logic [12:0]        gain_scaled;
  logic [3:0]         gain_length;
  logic [2:0]         shift;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;
  logic [11:0]        magnitude_i;
  logic [11:0]        magnitude_q;
  logic [16:0]        gain_next;

  // Framing and index
  assign take = sample_valid && (framed || sample_stream == 3'd0);

  always_comb begin
    index_next = sample_index;
    if (sample_stream == 3'd0) begin
      index_next = framed ? sample_index + 8'd1 : 8'd0;
    end
  end

  // Per-stream count
  assign count_now  = stream_count[sample_stream];
  assign count_next = (count_now == 8'd255) ? count_now : count_now + 8'd1;

  // Shift from the gain before its update
  assign gain_now    = gain[sample_stream];
  assign gain_scaled = gain_now[16:4];
  assign gain_length = bit_length(gain_scaled);

  always_comb begin
    if (gain_length <= 4'd5) begin
      shift = 3'd0;
    end else if (gain_length >= 4'd11) begin
      shift = 3'd6;
    end else begin
      shift = 3'(gain_length - 4'd5);
    end
  end

  // Quantize
  assign in_i      = sample_iq[23:12];
  assign in_q      = sample_iq[11:0];
  assign shifted_i = in_i >>> shift;
  assign shifted_q = in_q >>> shift;

  // Gain update
  assign magnitude_i = in_i[11] ? 12'(-in_i) : 12'(in_i);
  assign magnitude_q = in_q[11] ? 12'(-in_q) : 12'(in_q);
  assign gain_next   = gain_now - 17'(gain_scaled) + 17'(magnitude_i) + 17'(magnitude_q);

  // State and handoff to clk_half
  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      framed         <= 1'b0;
      sample_index   <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        stream_count[s] <= 8'd0;
        gain[s]         <= 17'd0;
      end
      handoff_toggle <= 1'b0;
      handoff_stream <= 3'd0;
      handoff_index  <= 8'd0;
      handoff_count  <= 8'd0;
      handoff_sample <= 12'd0;
    end else if (take) begin
      framed                       <= 1'b1;
      sample_index                 <= index_next;
      stream_count[sample_stream]  <= count_next;
      gain[sample_stream]          <= gain_next;
      handoff_toggle               <= ~handoff_toggle;
      handoff_stream               <= sample_stream;
      handoff_index                <= index_next;
      handoff_count                <= count_now;
      handoff_sample               <= {saturate(shifted_i), saturate(shifted_q)};
    end
  end

endmodule
