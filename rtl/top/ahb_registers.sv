// ----------------------------------------------------------------------
// ahb_registers.sv
// AHB-Lite register port and register file
// ----------------------------------------------------------------------

module ahb_registers (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        reg_enable,
  output logic [3:0]  reg_stf_ratio,
  output logic [7:0]  reg_stf_min_len,
  output logic [7:0]  reg_stf_energy_min,
  output logic [9:0]  reg_ltf_thresh,
  output logic [4:0]  reg_link_ratio,
  output logic [3:0]  reg_cfo_tol,
  output logic [7:0]  reg_mf_floor,
  output logic [6:0]  reg_track_depth,
  output logic [5:0]  reg_track_margin,
  output logic        cfg_write,

  input  logic        status_cfg_loaded,
  input  logic        status_sync_mismatch,
  input  logic        status_search_busy,
  input  logic [3:0]  status_primary,
  input  logic        status_primary_valid,
  input  logic [15:0] status_drops,
  input  logic [15:0] status_tags,
  input  logic [15:0] status_searches,
  input  logic [11:0] status_last_search
);

  // ==================================================================
  // Register map (word index) and reset values
  // ==================================================================

  localparam logic [9:0]  INDEX_ID          = 10'h000;
  localparam logic [9:0]  INDEX_CTRL        = 10'h001;
  localparam logic [9:0]  INDEX_STF_CFG     = 10'h002;
  localparam logic [9:0]  INDEX_LTF_CFG     = 10'h003;
  localparam logic [9:0]  INDEX_LINK_CFG    = 10'h004;
  localparam logic [9:0]  INDEX_TRACK_CFG   = 10'h005;
  localparam logic [9:0]  INDEX_STATUS      = 10'h008;
  localparam logic [9:0]  INDEX_DROPS       = 10'h009;
  localparam logic [9:0]  INDEX_TAGS        = 10'h00A;
  localparam logic [9:0]  INDEX_SEARCHES    = 10'h00B;
  localparam logic [9:0]  INDEX_LAST_SEARCH = 10'h00C;

  localparam logic [31:0] ID_VALUE          = 32'h4257_4454;

  localparam logic        ENABLE_RESET         = 1'b1;
  localparam logic [3:0]  STF_RATIO_RESET      = 4'd6;
  localparam logic [7:0]  STF_MIN_LEN_RESET    = 8'd48;
  localparam logic [7:0]  STF_ENERGY_MIN_RESET = 8'd4;
  localparam logic [9:0]  LTF_THRESH_RESET     = 10'd112;
  localparam logic [4:0]  LINK_RATIO_RESET     = 5'd11;
  localparam logic [3:0]  CFO_TOL_RESET        = 4'd2;
  localparam logic [7:0]  MF_FLOOR_RESET       = 8'd48;
  localparam logic [6:0]  TRACK_DEPTH_RESET    = 7'd16;
  localparam logic [5:0]  TRACK_MARGIN_RESET   = 6'd4;

  logic        transfer;
  logic        write_phase;
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic [31:0] read_value;

  logic        enable_next;
  logic [3:0]  stf_ratio_next;
  logic [7:0]  stf_min_len_next;
  logic [7:0]  stf_energy_min_next;
  logic [9:0]  ltf_thresh_next;
  logic [4:0]  link_ratio_next;
  logic [3:0]  cfo_tol_next;
  logic [7:0]  mf_floor_next;
  logic [6:0]  track_depth_next;
  logic [5:0]  track_margin_next;

  // ==================================================================
  // Transfer phases
  // ==================================================================

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // Every access is taken as a word and hsize is not decoded
  assign transfer   = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign read_index = ahb_haddr[11:2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      write_index <= 10'd0;
    end
    else begin
      write_phase <= transfer & ahb_hwrite;
      write_index <= read_index;
    end
  end

  // ==================================================================
  // Register file
  // ==================================================================

  // The next values also serve reads, which gives the read-after-write
  // bypass for a read in the data phase of a write
  always_comb begin
    enable_next         = reg_enable;
    stf_ratio_next      = reg_stf_ratio;
    stf_min_len_next    = reg_stf_min_len;
    stf_energy_min_next = reg_stf_energy_min;
    ltf_thresh_next     = reg_ltf_thresh;
    link_ratio_next     = reg_link_ratio;
    cfo_tol_next        = reg_cfo_tol;
    mf_floor_next       = reg_mf_floor;
    track_depth_next    = reg_track_depth;
    track_margin_next   = reg_track_margin;
    if (write_phase) begin
      case (write_index)
        INDEX_CTRL: begin
          enable_next = ahb_hwdata[0];
        end
        INDEX_STF_CFG: begin
          stf_ratio_next      = ahb_hwdata[3:0];
          stf_min_len_next    = ahb_hwdata[15:8];
          stf_energy_min_next = ahb_hwdata[23:16];
        end
        INDEX_LTF_CFG: begin
          ltf_thresh_next = ahb_hwdata[9:0];
        end
        INDEX_LINK_CFG: begin
          link_ratio_next = ahb_hwdata[4:0];
          cfo_tol_next    = ahb_hwdata[11:8];
          mf_floor_next   = ahb_hwdata[23:16];
        end
        INDEX_TRACK_CFG: begin
          track_depth_next  = ahb_hwdata[6:0];
          track_margin_next = ahb_hwdata[13:8];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_enable         <= ENABLE_RESET;
      reg_stf_ratio      <= STF_RATIO_RESET;
      reg_stf_min_len    <= STF_MIN_LEN_RESET;
      reg_stf_energy_min <= STF_ENERGY_MIN_RESET;
      reg_ltf_thresh     <= LTF_THRESH_RESET;
      reg_link_ratio     <= LINK_RATIO_RESET;
      reg_cfo_tol        <= CFO_TOL_RESET;
      reg_mf_floor       <= MF_FLOOR_RESET;
      reg_track_depth    <= TRACK_DEPTH_RESET;
      reg_track_margin   <= TRACK_MARGIN_RESET;
    end
    else begin
      reg_enable         <= enable_next;
      reg_stf_ratio      <= stf_ratio_next;
      reg_stf_min_len    <= stf_min_len_next;
      reg_stf_energy_min <= stf_energy_min_next;
      reg_ltf_thresh     <= ltf_thresh_next;
      reg_link_ratio     <= link_ratio_next;
      reg_cfo_tol        <= cfo_tol_next;
      reg_mf_floor       <= mf_floor_next;
      reg_track_depth    <= track_depth_next;
      reg_track_margin   <= track_margin_next;
    end
  end

  assign cfg_write = write_phase & (write_index >= INDEX_CTRL) & (write_index <= INDEX_TRACK_CFG);

  // ==================================================================
  // Read data
  // ==================================================================

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_CTRL: begin
        read_value[0] = enable_next;
      end
      INDEX_STF_CFG: begin
        read_value[3:0]   = stf_ratio_next;
        read_value[15:8]  = stf_min_len_next;
        read_value[23:16] = stf_energy_min_next;
      end
      INDEX_LTF_CFG: begin
        read_value[9:0] = ltf_thresh_next;
      end
      INDEX_LINK_CFG: begin
        read_value[4:0]   = link_ratio_next;
        read_value[11:8]  = cfo_tol_next;
        read_value[23:16] = mf_floor_next;
      end
      INDEX_TRACK_CFG: begin
        read_value[6:0]  = track_depth_next;
        read_value[13:8] = track_margin_next;
      end
      INDEX_STATUS: begin
        read_value[0]   = status_cfg_loaded;
        read_value[1]   = status_sync_mismatch;
        read_value[2]   = status_search_busy;
        read_value[7:4] = status_primary;
        read_value[8]   = status_primary_valid;
      end
      INDEX_DROPS: begin
        read_value[15:0] = status_drops;
      end
      INDEX_TAGS: begin
        read_value[15:0] = status_tags;
      end
      INDEX_SEARCHES: begin
        read_value[15:0] = status_searches;
      end
      INDEX_LAST_SEARCH: begin
        read_value[11:0] = status_last_search;
      end
      default: begin
      end
    endcase
  end

  // Read data is registered at the end of the address phase and is zero
  // in every other cycle
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end
    else if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
    else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
