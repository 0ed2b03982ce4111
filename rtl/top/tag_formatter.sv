// ----------------------------------------------------------------------
// tag_formatter.sv
// Tag word and handover to the east port
// ----------------------------------------------------------------------

module tag_formatter (
  input  logic        clk_root,
  input  logic        clk_qtr,
  input  logic        radio_rst_n,

  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [15:0] entry_occupied,
  input  logic [15:0] entry_punctured,
  input  logic [3:0]  entry_position,
  input  logic [2:0]  entry_bandwidth,
  input  logic        entry_legal,
  input  logic [7:0]  entry_time,
  input  logic [3:0]  entry_primary,
  input  logic        entry_primary_in,
  input  logic        entry_primary_valid,

  output logic        tag_valid,
  output logic [63:0] tag_data,
  output logic [15:0] tag_count
);

  logic [63:2] tag_word;
  logic [63:2] tag_field;
  logic        tag_request;
  logic        tag_ack;
  logic        take;

  // ==================================================================
  // Tag word and request toggle (clk_root)
  // ==================================================================

  // tag_ack is a clk_qtr register read as a single root-cycle path
  assign entry_ready = (tag_request == tag_ack);
  assign take        = entry_valid & entry_ready;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      tag_word    <= 62'd0;
      tag_request <= 1'b0;
      tag_count   <= 16'd0;
    end
    else if (take) begin
      tag_word    <= {tag_count[7:0],
                      entry_time,
                      entry_occupied,
                      entry_punctured,
                      entry_primary,
                      entry_position,
                      entry_bandwidth,
                      entry_legal,
                      entry_primary_in,
                      entry_primary_valid};
      tag_request <= ~tag_request;
      tag_count   <= tag_count + 16'd1;
    end
  end

  // ==================================================================
  // East tag port (clk_qtr)
  // ==================================================================

  // A tag is taken only after an idle cycle to keep tags one cycle apart
  always_ff @(posedge clk_qtr) begin
    if (!radio_rst_n) begin
      tag_ack   <= 1'b0;
      tag_valid <= 1'b0;
      tag_field <= 62'd0;
    end
    else if (!tag_valid && (tag_request != tag_ack)) begin
      tag_ack   <= tag_request;
      tag_valid <= 1'b1;
      tag_field <= tag_word;
    end
    else begin
      tag_valid <= 1'b0;
      tag_field <= 62'd0;
    end
  end

  // Reserved bits
  assign tag_data = {tag_field, 2'b00};

endmodule
