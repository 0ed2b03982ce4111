// ----------------------------------------------------------------------
// config_transfer.sv
// Configuration set handover from hclk to clk_qtr
// ----------------------------------------------------------------------

module config_transfer (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       clk_qtr,
  input  logic       radio_rst_n,

  input  logic       cfg_write,
  input  logic       reg_enable,
  input  logic [3:0] reg_stf_ratio,
  input  logic [7:0] reg_stf_min_len,
  input  logic [7:0] reg_stf_energy_min,
  input  logic [9:0] reg_ltf_thresh,
  input  logic [4:0] reg_link_ratio,
  input  logic [3:0] reg_cfo_tol,
  input  logic [7:0] reg_mf_floor,
  input  logic [6:0] reg_track_depth,
  input  logic [5:0] reg_track_margin,

  output logic       cfg_loaded,
  output logic       cfg_detect,
  output logic [3:0] cfg_stf_ratio,
  output logic [7:0] cfg_stf_min_len,
  output logic [7:0] cfg_stf_energy_min,
  output logic [9:0] cfg_ltf_thresh,
  output logic [4:0] cfg_link_ratio,
  output logic [3:0] cfg_cfo_tol,
  output logic [7:0] cfg_mf_floor,
  output logic [6:0] cfg_track_depth,
  output logic [5:0] cfg_track_margin
);

  localparam logic       ENABLE_RESET         = 1'b1;
  localparam logic [3:0] STF_RATIO_RESET      = 4'd6;
  localparam logic [7:0] STF_MIN_LEN_RESET    = 8'd48;
  localparam logic [7:0] STF_ENERGY_MIN_RESET = 8'd4;
  localparam logic [9:0] LTF_THRESH_RESET     = 10'd112;
  localparam logic [4:0] LINK_RATIO_RESET     = 5'd11;
  localparam logic [3:0] CFO_TOL_RESET        = 4'd2;
  localparam logic [7:0] MF_FLOOR_RESET       = 8'd48;
  localparam logic [6:0] TRACK_DEPTH_RESET    = 7'd16;
  localparam logic [5:0] TRACK_MARGIN_RESET   = 6'd4;

  logic       send_toggle;
  logic       send_pending;
  logic       send;
  logic       transfer_idle;
  logic       ack_sync;
  logic       request_sync;
  logic       request_seen;
  logic       request_edge;
  logic       bus_reset;

  logic       shadow_enable;
  logic [3:0] shadow_stf_ratio;
  logic [7:0] shadow_stf_min_len;
  logic [7:0] shadow_stf_energy_min;
  logic [9:0] shadow_ltf_thresh;
  logic [4:0] shadow_link_ratio;
  logic [3:0] shadow_cfo_tol;
  logic [7:0] shadow_mf_floor;
  logic [6:0] shadow_track_depth;
  logic [5:0] shadow_track_margin;

  logic       toggle_sync;
  logic       bus_reset_sync;
  logic       cfg_ack;
  logic       cfg_request;
  logic       take;

  // ==================================================================
  // Register file side (hclk)
  // ==================================================================

  sync_cell u_ack_sync (
    .clk (hclk),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  sync_cell u_request_sync (
    .clk (hclk),
    .d   (cfg_request),
    .q   (request_sync)
  );

  assign transfer_idle = (send_toggle == ack_sync);
  assign send          = send_pending & transfer_idle;
  assign request_edge  = request_sync & ~request_seen;

  // A send is pending after reset, after a write and on a radio request.
  // A write in the cycle of a send leaves it pending for the next one.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_reset    <= 1'b1;
      send_pending <= 1'b1;
      send_toggle  <= 1'b0;
      request_seen <= 1'b1;
    end
    else begin
      bus_reset    <= 1'b0;
      send_pending <= cfg_write | request_edge | (send_pending & ~transfer_idle);
      request_seen <= request_sync;
      if (send) begin
        send_toggle <= ~send_toggle;
      end
    end
  end

  // The shadow is held from the toggle flip until the acknowledge
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_enable         <= ENABLE_RESET;
      shadow_stf_ratio      <= STF_RATIO_RESET;
      shadow_stf_min_len    <= STF_MIN_LEN_RESET;
      shadow_stf_energy_min <= STF_ENERGY_MIN_RESET;
      shadow_ltf_thresh     <= LTF_THRESH_RESET;
      shadow_link_ratio     <= LINK_RATIO_RESET;
      shadow_cfo_tol        <= CFO_TOL_RESET;
      shadow_mf_floor       <= MF_FLOOR_RESET;
      shadow_track_depth    <= TRACK_DEPTH_RESET;
      shadow_track_margin   <= TRACK_MARGIN_RESET;
    end
    else if (send) begin
      shadow_enable         <= reg_enable;
      shadow_stf_ratio      <= reg_stf_ratio;
      shadow_stf_min_len    <= reg_stf_min_len;
      shadow_stf_energy_min <= reg_stf_energy_min;
      shadow_ltf_thresh     <= reg_ltf_thresh;
      shadow_link_ratio     <= reg_link_ratio;
      shadow_cfo_tol        <= reg_cfo_tol;
      shadow_mf_floor       <= reg_mf_floor;
      shadow_track_depth    <= reg_track_depth;
      shadow_track_margin   <= reg_track_margin;
    end
  end

  // ==================================================================
  // Radio side (clk_qtr)
  // ==================================================================

  sync_cell u_toggle_sync (
    .clk (clk_qtr),
    .d   (send_toggle),
    .q   (toggle_sync)
  );

  // The register port reset is also passed as a level. The radio side then
  // takes the reset values during it even when the toggle has not changed.
  sync_cell u_bus_reset_sync (
    .clk (clk_qtr),
    .d   (bus_reset),
    .q   (bus_reset_sync)
  );

  assign take = toggle_sync ^ cfg_ack;

  // cfg_request rises once after each radio reset and asks for a set
  always_ff @(posedge clk_qtr) begin
    if (!radio_rst_n) begin
      cfg_request        <= 1'b0;
      cfg_ack            <= 1'b0;
      cfg_loaded         <= 1'b0;
      cfg_detect         <= 1'b0;
      cfg_stf_ratio      <= STF_RATIO_RESET;
      cfg_stf_min_len    <= STF_MIN_LEN_RESET;
      cfg_stf_energy_min <= STF_ENERGY_MIN_RESET;
      cfg_ltf_thresh     <= LTF_THRESH_RESET;
      cfg_link_ratio     <= LINK_RATIO_RESET;
      cfg_cfo_tol        <= CFO_TOL_RESET;
      cfg_mf_floor       <= MF_FLOOR_RESET;
      cfg_track_depth    <= TRACK_DEPTH_RESET;
      cfg_track_margin   <= TRACK_MARGIN_RESET;
    end
    else begin
      cfg_request <= 1'b1;
      if (take) begin
        cfg_ack <= toggle_sync;
      end
      if (bus_reset_sync) begin
        cfg_loaded         <= 1'b1;
        cfg_detect         <= ENABLE_RESET;
        cfg_stf_ratio      <= STF_RATIO_RESET;
        cfg_stf_min_len    <= STF_MIN_LEN_RESET;
        cfg_stf_energy_min <= STF_ENERGY_MIN_RESET;
        cfg_ltf_thresh     <= LTF_THRESH_RESET;
        cfg_link_ratio     <= LINK_RATIO_RESET;
        cfg_cfo_tol        <= CFO_TOL_RESET;
        cfg_mf_floor       <= MF_FLOOR_RESET;
        cfg_track_depth    <= TRACK_DEPTH_RESET;
        cfg_track_margin   <= TRACK_MARGIN_RESET;
      end
      else if (take) begin
        cfg_loaded         <= 1'b1;
        cfg_detect         <= shadow_enable;
        cfg_stf_ratio      <= shadow_stf_ratio;
        cfg_stf_min_len    <= shadow_stf_min_len;
        cfg_stf_energy_min <= shadow_stf_energy_min;
        cfg_ltf_thresh     <= shadow_ltf_thresh;
        cfg_link_ratio     <= shadow_link_ratio;
        cfg_cfo_tol        <= shadow_cfo_tol;
        cfg_mf_floor       <= shadow_mf_floor;
        cfg_track_depth    <= shadow_track_depth;
        cfg_track_margin   <= shadow_track_margin;
      end
    end
  end

endmodule
