// ----------------------------------------------------------------------
// status_transfer.sv
// Status snapshot handover from clk_root to hclk
// ----------------------------------------------------------------------

module status_transfer (
  input  logic        clk_root,
  input  logic        radio_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        sync_mismatch,
  input  logic        cfg_loaded,
  input  logic        search_busy,
  input  logic [3:0]  primary,
  input  logic        primary_valid,
  input  logic [15:0] drop_count,
  input  logic [15:0] tag_count,
  input  logic [15:0] search_count,
  input  logic [11:0] last_search_cycles,

  output logic        status_cfg_loaded,
  output logic        status_sync_mismatch,
  output logic        status_search_busy,
  output logic [3:0]  status_primary,
  output logic        status_primary_valid,
  output logic [15:0] status_drops,
  output logic [15:0] status_tags,
  output logic [15:0] status_searches,
  output logic [11:0] status_last_search
);

  logic        mismatch_sticky;

  logic        request_sync;
  logic        snapshot_ack;
  logic        snapshot_cfg_loaded;
  logic        snapshot_sync_mismatch;
  logic        snapshot_search_busy;
  logic [3:0]  snapshot_primary;
  logic        snapshot_primary_valid;
  logic [15:0] snapshot_drops;
  logic [15:0] snapshot_tags;
  logic [15:0] snapshot_searches;
  logic [11:0] snapshot_last_search;

  logic        snapshot_request;
  logic        ack_sync;
  logic        ack_seen;
  logic        snapshot_arrived;

  // ==================================================================
  // Root status (clk_root)
  // ==================================================================

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      mismatch_sticky <= 1'b0;
    end
    else if (sync_mismatch) begin
      mismatch_sticky <= 1'b1;
    end
  end

  sync_cell u_request_sync (
    .clk (clk_root),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  // The snapshot side is not reset. It keeps answering requests through a
  // radio reset, and reads then return the radio side's reset values.
  always_ff @(posedge clk_root) begin
    snapshot_ack <= request_sync;
    if (request_sync != snapshot_ack) begin
      snapshot_cfg_loaded    <= cfg_loaded;
      snapshot_sync_mismatch <= mismatch_sticky;
      snapshot_search_busy   <= search_busy;
      snapshot_primary       <= primary;
      snapshot_primary_valid <= primary_valid;
      snapshot_drops         <= drop_count;
      snapshot_tags          <= tag_count;
      snapshot_searches      <= search_count;
      snapshot_last_search   <= last_search_cycles;
    end
  end

  // ==================================================================
  // Register file copy (hclk)
  // ==================================================================

  sync_cell u_ack_sync (
    .clk (hclk),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  assign snapshot_arrived = ack_sync ^ ack_seen;

  // A new request follows each acknowledge, and the copy is renewed every
  // three or four hclk cycles
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
      ack_seen         <= 1'b0;
    end
    else begin
      ack_seen <= ack_sync;
      if (ack_sync == snapshot_request) begin
        snapshot_request <= ~snapshot_request;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_cfg_loaded    <= 1'b0;
      status_sync_mismatch <= 1'b0;
      status_search_busy   <= 1'b0;
      status_primary       <= 4'd0;
      status_primary_valid <= 1'b0;
      status_drops         <= 16'd0;
      status_tags          <= 16'd0;
      status_searches      <= 16'd0;
      status_last_search   <= 12'd0;
    end
    else if (snapshot_arrived) begin
      status_cfg_loaded    <= snapshot_cfg_loaded;
      status_sync_mismatch <= snapshot_sync_mismatch;
      status_search_busy   <= snapshot_search_busy;
      status_primary       <= snapshot_primary;
      status_primary_valid <= snapshot_primary_valid;
      status_drops         <= snapshot_drops;
      status_tags          <= snapshot_tags;
      status_searches      <= snapshot_searches;
      status_last_search   <= snapshot_last_search;
    end
  end

endmodule
