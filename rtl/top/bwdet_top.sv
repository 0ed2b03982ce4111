// ----------------------------------------------------------------------
// bwdet_top.sv
// Detector top with eight lanes and the pair search
// ----------------------------------------------------------------------

module bwdet_top (
  input  logic        clk_root,
  input  logic        hclk,
  input  logic        div_sync,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [54:0] scan_in,
  output logic [54:0] scan_out,

  input  logic        west_l0_valid,
  input  logic [2:0]  west_l0_stream,
  input  logic [23:0] west_l0_iq,

  input  logic        west_l1_valid,
  input  logic [2:0]  west_l1_stream,
  input  logic [23:0] west_l1_iq,

  input  logic        west_l2_valid,
  input  logic [2:0]  west_l2_stream,
  input  logic [23:0] west_l2_iq,

  input  logic        west_l3_valid,
  input  logic [2:0]  west_l3_stream,
  input  logic [23:0] west_l3_iq,

  input  logic        west_l4_valid,
  input  logic [2:0]  west_l4_stream,
  input  logic [23:0] west_l4_iq,

  input  logic        west_l5_valid,
  input  logic [2:0]  west_l5_stream,
  input  logic [23:0] west_l5_iq,

  input  logic        west_l6_valid,
  input  logic [2:0]  west_l6_stream,
  input  logic [23:0] west_l6_iq,

  input  logic        west_l7_valid,
  input  logic [2:0]  west_l7_stream,
  input  logic [23:0] west_l7_iq,

  output logic        east_l0_valid,
  output logic [2:0]  east_l0_stream,
  output logic [23:0] east_l0_iq,

  output logic        east_l1_valid,
  output logic [2:0]  east_l1_stream,
  output logic [23:0] east_l1_iq,

  output logic        east_l2_valid,
  output logic [2:0]  east_l2_stream,
  output logic [23:0] east_l2_iq,

  output logic        east_l3_valid,
  output logic [2:0]  east_l3_stream,
  output logic [23:0] east_l3_iq,

  output logic        east_l4_valid,
  output logic [2:0]  east_l4_stream,
  output logic [23:0] east_l4_iq,

  output logic        east_l5_valid,
  output logic [2:0]  east_l5_stream,
  output logic [23:0] east_l5_iq,

  output logic        east_l6_valid,
  output logic [2:0]  east_l6_stream,
  output logic [23:0] east_l6_iq,

  output logic        east_l7_valid,
  output logic [2:0]  east_l7_stream,
  output logic [23:0] east_l7_iq,

  output logic        tag_valid,
  output logic [63:0] tag_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  logic              clk_half_div;
  logic              clk_qtr_div;
  logic              clk_half;
  logic              clk_qtr;
  logic              sync_mismatch;
  logic              lane_rst_n;
  logic              radio_rst_n;

  logic [7:0]        lane_west_valid;
  logic [7:0][2:0]   lane_west_stream;
  logic [7:0][23:0]  lane_west_iq;
  logic [7:0]        lane_east_valid;
  logic [7:0][2:0]   lane_east_stream;
  logic [7:0][23:0]  lane_east_iq;

  logic [7:0]        det_seq;
  logic [7:0]        det_sub;
  logic [63:0]       det_index;
  logic [7:0]        det_now;
  logic [15:0]       sram_seq;
  logic [127:0]      sram_addr;
  logic [511:0]      sram_data;

  logic [15:0]       event_valid;
  logic [127:0]      event_time;
  logic [7:0]        now_index;

  logic              result_valid;
  logic              result_ready;
  logic [15:0]       result_occupied;
  logic [15:0]       result_punctured;
  logic [3:0]        result_position;
  logic [2:0]        result_bandwidth;
  logic              result_legal;
  logic [7:0]        result_time;
  logic              search_busy;
  logic [15:0]       drop_count;
  logic [15:0]       search_count;
  logic [11:0]       last_search_cycles;

  logic              entry_valid;
  logic              entry_ready;
  logic [15:0]       entry_occupied;
  logic [15:0]       entry_punctured;
  logic [3:0]        entry_position;
  logic [2:0]        entry_bandwidth;
  logic              entry_legal;
  logic [7:0]        entry_time;
  logic [3:0]        entry_primary;
  logic              entry_primary_in;
  logic              entry_primary_valid;
  logic [3:0]        primary;
  logic              primary_valid;
  logic [15:0]       tag_count;

  logic              reg_enable;
  logic [3:0]        reg_stf_ratio;
  logic [7:0]        reg_stf_min_len;
  logic [7:0]        reg_stf_energy_min;
  logic [9:0]        reg_ltf_thresh;
  logic [4:0]        reg_link_ratio;
  logic [3:0]        reg_cfo_tol;
  logic [7:0]        reg_mf_floor;
  logic [6:0]        reg_track_depth;
  logic [5:0]        reg_track_margin;
  logic              cfg_write;

  logic              cfg_loaded;
  logic              cfg_detect;
  logic [3:0]        cfg_stf_ratio;
  logic [7:0]        cfg_stf_min_len;
  logic [7:0]        cfg_stf_energy_min;
  logic [9:0]        cfg_ltf_thresh;
  logic [4:0]        cfg_link_ratio;
  logic [3:0]        cfg_cfo_tol;
  logic [7:0]        cfg_mf_floor;
  logic [6:0]        cfg_track_depth;
  logic [5:0]        cfg_track_margin;

  logic              status_cfg_loaded;
  logic              status_sync_mismatch;
  logic              status_search_busy;
  logic [3:0]        status_primary;
  logic              status_primary_valid;
  logic [15:0]       status_drops;
  logic [15:0]       status_tags;
  logic [15:0]       status_searches;
  logic [11:0]       status_last_search;

  // ==================================================================
  // Clocks and resets
  // ==================================================================

  clock_divider u_clock_divider (
    .clk_root      (clk_root),
    .rst_n         (rst_n),
    .div_sync      (div_sync),
    .clk_half      (clk_half_div),
    .clk_qtr       (clk_qtr_div),
    .sync_mismatch (sync_mismatch)
  );

  clock_mux u_half_mux (
    .clk_func  (clk_half_div),
    .clk_test  (clk_root),
    .test_mode (test_mode),
    .clk_out   (clk_half)
  );

  clock_mux u_qtr_mux (
    .clk_func  (clk_qtr_div),
    .clk_test  (clk_root),
    .test_mode (test_mode),
    .clk_out   (clk_qtr)
  );

  reset_control u_reset_control (
    .clk_qtr     (clk_qtr),
    .rst_n       (rst_n),
    .lane_rst_n  (lane_rst_n),
    .radio_rst_n (radio_rst_n)
  );

  // ==================================================================
  // West port stages
  // ==================================================================

  west_stage u_west_stage0 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l0_valid),
    .port_stream (west_l0_stream),
    .port_iq     (west_l0_iq),
    .lane_valid  (lane_west_valid[0]),
    .lane_stream (lane_west_stream[0]),
    .lane_iq     (lane_west_iq[0])
  );

  west_stage u_west_stage1 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l1_valid),
    .port_stream (west_l1_stream),
    .port_iq     (west_l1_iq),
    .lane_valid  (lane_west_valid[1]),
    .lane_stream (lane_west_stream[1]),
    .lane_iq     (lane_west_iq[1])
  );

  west_stage u_west_stage2 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l2_valid),
    .port_stream (west_l2_stream),
    .port_iq     (west_l2_iq),
    .lane_valid  (lane_west_valid[2]),
    .lane_stream (lane_west_stream[2]),
    .lane_iq     (lane_west_iq[2])
  );

  west_stage u_west_stage3 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l3_valid),
    .port_stream (west_l3_stream),
    .port_iq     (west_l3_iq),
    .lane_valid  (lane_west_valid[3]),
    .lane_stream (lane_west_stream[3]),
    .lane_iq     (lane_west_iq[3])
  );

  west_stage u_west_stage4 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l4_valid),
    .port_stream (west_l4_stream),
    .port_iq     (west_l4_iq),
    .lane_valid  (lane_west_valid[4]),
    .lane_stream (lane_west_stream[4]),
    .lane_iq     (lane_west_iq[4])
  );

  west_stage u_west_stage5 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l5_valid),
    .port_stream (west_l5_stream),
    .port_iq     (west_l5_iq),
    .lane_valid  (lane_west_valid[5]),
    .lane_stream (lane_west_stream[5]),
    .lane_iq     (lane_west_iq[5])
  );

  west_stage u_west_stage6 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l6_valid),
    .port_stream (west_l6_stream),
    .port_iq     (west_l6_iq),
    .lane_valid  (lane_west_valid[6]),
    .lane_stream (lane_west_stream[6]),
    .lane_iq     (lane_west_iq[6])
  );

  west_stage u_west_stage7 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .port_valid  (west_l7_valid),
    .port_stream (west_l7_stream),
    .port_iq     (west_l7_iq),
    .lane_valid  (lane_west_valid[7]),
    .lane_stream (lane_west_stream[7]),
    .lane_iq     (lane_west_iq[7])
  );

  // ==================================================================
  // Lanes
  // ==================================================================

  bwdet_lane u_lane0 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[0]),
    .west_stream        (lane_west_stream[0]),
    .west_iq            (lane_west_iq[0]),
    .east_valid         (lane_east_valid[0]),
    .east_stream        (lane_east_stream[0]),
    .east_iq            (lane_east_iq[0]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[0]),
    .det_sub            (det_sub[0]),
    .det_index          (det_index[7:0]),
    .det_now            (det_now),
    .sram_seq0          (sram_seq[0]),
    .sram_addr0         (sram_addr[7:0]),
    .sram_data0         (sram_data[31:0]),
    .sram_seq1          (sram_seq[1]),
    .sram_addr1         (sram_addr[15:8]),
    .sram_data1         (sram_data[63:32]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_out[5:0])
  );

  bwdet_lane u_lane1 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[1]),
    .west_stream        (lane_west_stream[1]),
    .west_iq            (lane_west_iq[1]),
    .east_valid         (lane_east_valid[1]),
    .east_stream        (lane_east_stream[1]),
    .east_iq            (lane_east_iq[1]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[1]),
    .det_sub            (det_sub[1]),
    .det_index          (det_index[15:8]),
    .det_now            (),
    .sram_seq0          (sram_seq[2]),
    .sram_addr0         (sram_addr[23:16]),
    .sram_data0         (sram_data[95:64]),
    .sram_seq1          (sram_seq[3]),
    .sram_addr1         (sram_addr[31:24]),
    .sram_data1         (sram_data[127:96]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:6]),
    .scan_out           (scan_out[11:6])
  );

  bwdet_lane u_lane2 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[2]),
    .west_stream        (lane_west_stream[2]),
    .west_iq            (lane_west_iq[2]),
    .east_valid         (lane_east_valid[2]),
    .east_stream        (lane_east_stream[2]),
    .east_iq            (lane_east_iq[2]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[2]),
    .det_sub            (det_sub[2]),
    .det_index          (det_index[23:16]),
    .det_now            (),
    .sram_seq0          (sram_seq[4]),
    .sram_addr0         (sram_addr[39:32]),
    .sram_data0         (sram_data[159:128]),
    .sram_seq1          (sram_seq[5]),
    .sram_addr1         (sram_addr[47:40]),
    .sram_data1         (sram_data[191:160]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[17:12]),
    .scan_out           (scan_out[17:12])
  );

  bwdet_lane u_lane3 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[3]),
    .west_stream        (lane_west_stream[3]),
    .west_iq            (lane_west_iq[3]),
    .east_valid         (lane_east_valid[3]),
    .east_stream        (lane_east_stream[3]),
    .east_iq            (lane_east_iq[3]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[3]),
    .det_sub            (det_sub[3]),
    .det_index          (det_index[31:24]),
    .det_now            (),
    .sram_seq0          (sram_seq[6]),
    .sram_addr0         (sram_addr[55:48]),
    .sram_data0         (sram_data[223:192]),
    .sram_seq1          (sram_seq[7]),
    .sram_addr1         (sram_addr[63:56]),
    .sram_data1         (sram_data[255:224]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:18]),
    .scan_out           (scan_out[23:18])
  );

  bwdet_lane u_lane4 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[4]),
    .west_stream        (lane_west_stream[4]),
    .west_iq            (lane_west_iq[4]),
    .east_valid         (lane_east_valid[4]),
    .east_stream        (lane_east_stream[4]),
    .east_iq            (lane_east_iq[4]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[4]),
    .det_sub            (det_sub[4]),
    .det_index          (det_index[39:32]),
    .det_now            (),
    .sram_seq0          (sram_seq[8]),
    .sram_addr0         (sram_addr[71:64]),
    .sram_data0         (sram_data[287:256]),
    .sram_seq1          (sram_seq[9]),
    .sram_addr1         (sram_addr[79:72]),
    .sram_data1         (sram_data[319:288]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[29:24]),
    .scan_out           (scan_out[29:24])
  );

  bwdet_lane u_lane5 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[5]),
    .west_stream        (lane_west_stream[5]),
    .west_iq            (lane_west_iq[5]),
    .east_valid         (lane_east_valid[5]),
    .east_stream        (lane_east_stream[5]),
    .east_iq            (lane_east_iq[5]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[5]),
    .det_sub            (det_sub[5]),
    .det_index          (det_index[47:40]),
    .det_now            (),
    .sram_seq0          (sram_seq[10]),
    .sram_addr0         (sram_addr[87:80]),
    .sram_data0         (sram_data[351:320]),
    .sram_seq1          (sram_seq[11]),
    .sram_addr1         (sram_addr[95:88]),
    .sram_data1         (sram_data[383:352]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[35:30]),
    .scan_out           (scan_out[35:30])
  );

  bwdet_lane u_lane6 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[6]),
    .west_stream        (lane_west_stream[6]),
    .west_iq            (lane_west_iq[6]),
    .east_valid         (lane_east_valid[6]),
    .east_stream        (lane_east_stream[6]),
    .east_iq            (lane_east_iq[6]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[6]),
    .det_sub            (det_sub[6]),
    .det_index          (det_index[55:48]),
    .det_now            (),
    .sram_seq0          (sram_seq[12]),
    .sram_addr0         (sram_addr[103:96]),
    .sram_data0         (sram_data[415:384]),
    .sram_seq1          (sram_seq[13]),
    .sram_addr1         (sram_addr[111:104]),
    .sram_data1         (sram_data[447:416]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[41:36]),
    .scan_out           (scan_out[41:36])
  );

  bwdet_lane u_lane7 (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (lane_west_valid[7]),
    .west_stream        (lane_west_stream[7]),
    .west_iq            (lane_west_iq[7]),
    .east_valid         (lane_east_valid[7]),
    .east_stream        (lane_east_stream[7]),
    .east_iq            (lane_east_iq[7]),
    .cfg_enable         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq[7]),
    .det_sub            (det_sub[7]),
    .det_index          (det_index[63:56]),
    .det_now            (),
    .sram_seq0          (sram_seq[14]),
    .sram_addr0         (sram_addr[119:112]),
    .sram_data0         (sram_data[479:448]),
    .sram_seq1          (sram_seq[15]),
    .sram_addr1         (sram_addr[127:120]),
    .sram_data1         (sram_data[511:480]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:42]),
    .scan_out           (scan_out[47:42])
  );

  // Scan for the top's own registers is stitched in layout
  assign scan_out[54:48] = 7'd0;

  // ==================================================================
  // East port stages
  // ==================================================================

  east_stage u_east_stage0 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[0]),
    .lane_stream (lane_east_stream[0]),
    .lane_iq     (lane_east_iq[0]),
    .port_valid  (east_l0_valid),
    .port_stream (east_l0_stream),
    .port_iq     (east_l0_iq)
  );

  east_stage u_east_stage1 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[1]),
    .lane_stream (lane_east_stream[1]),
    .lane_iq     (lane_east_iq[1]),
    .port_valid  (east_l1_valid),
    .port_stream (east_l1_stream),
    .port_iq     (east_l1_iq)
  );

  east_stage u_east_stage2 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[2]),
    .lane_stream (lane_east_stream[2]),
    .lane_iq     (lane_east_iq[2]),
    .port_valid  (east_l2_valid),
    .port_stream (east_l2_stream),
    .port_iq     (east_l2_iq)
  );

  east_stage u_east_stage3 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[3]),
    .lane_stream (lane_east_stream[3]),
    .lane_iq     (lane_east_iq[3]),
    .port_valid  (east_l3_valid),
    .port_stream (east_l3_stream),
    .port_iq     (east_l3_iq)
  );

  east_stage u_east_stage4 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[4]),
    .lane_stream (lane_east_stream[4]),
    .lane_iq     (lane_east_iq[4]),
    .port_valid  (east_l4_valid),
    .port_stream (east_l4_stream),
    .port_iq     (east_l4_iq)
  );

  east_stage u_east_stage5 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[5]),
    .lane_stream (lane_east_stream[5]),
    .lane_iq     (lane_east_iq[5]),
    .port_valid  (east_l5_valid),
    .port_stream (east_l5_stream),
    .port_iq     (east_l5_iq)
  );

  east_stage u_east_stage6 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[6]),
    .lane_stream (lane_east_stream[6]),
    .lane_iq     (lane_east_iq[6]),
    .port_valid  (east_l6_valid),
    .port_stream (east_l6_stream),
    .port_iq     (east_l6_iq)
  );

  east_stage u_east_stage7 (
    .clk_qtr     (clk_qtr),
    .radio_rst_n (radio_rst_n),
    .lane_valid  (lane_east_valid[7]),
    .lane_stream (lane_east_stream[7]),
    .lane_iq     (lane_east_iq[7]),
    .port_valid  (east_l7_valid),
    .port_stream (east_l7_stream),
    .port_iq     (east_l7_iq)
  );

  // ==================================================================
  // Search, tracking and tags
  // ==================================================================

  event_capture u_event_capture (
    .clk_root    (clk_root),
    .clk_half    (clk_half),
    .radio_rst_n (radio_rst_n),
    .det_seq     (det_seq),
    .det_sub     (det_sub),
    .det_index   (det_index),
    .det_now     (det_now),
    .event_valid (event_valid),
    .event_time  (event_time),
    .now_index   (now_index)
  );

  pair_engine u_pair_engine (
    .clk_root           (clk_root),
    .radio_rst_n        (radio_rst_n),
    .scan_en            (scan_en),
    .lane_seq           (sram_seq),
    .lane_addr          (sram_addr),
    .lane_data          (sram_data),
    .event_valid        (event_valid),
    .event_time         (event_time),
    .now_index          (now_index),
    .cfg_link_ratio     (cfg_link_ratio),
    .cfg_cfo_tol        (cfg_cfo_tol),
    .cfg_mf_floor       (cfg_mf_floor),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_occupied    (result_occupied),
    .result_punctured   (result_punctured),
    .result_position    (result_position),
    .result_bandwidth   (result_bandwidth),
    .result_legal       (result_legal),
    .result_time        (result_time),
    .result_last        (),
    .search_busy        (search_busy),
    .drop_count         (drop_count),
    .search_count       (search_count),
    .last_search_cycles (last_search_cycles)
  );

  primary_tracker u_primary_tracker (
    .clk_root            (clk_root),
    .radio_rst_n         (radio_rst_n),
    .scan_en             (scan_en),
    .cfg_track_depth     (cfg_track_depth),
    .cfg_track_margin    (cfg_track_margin),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_occupied     (result_occupied),
    .result_punctured    (result_punctured),
    .result_position     (result_position),
    .result_bandwidth    (result_bandwidth),
    .result_legal        (result_legal),
    .result_time         (result_time),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_occupied      (entry_occupied),
    .entry_punctured     (entry_punctured),
    .entry_position      (entry_position),
    .entry_bandwidth     (entry_bandwidth),
    .entry_legal         (entry_legal),
    .entry_time          (entry_time),
    .entry_primary       (entry_primary),
    .entry_primary_in    (entry_primary_in),
    .entry_primary_valid (entry_primary_valid),
    .primary             (primary),
    .primary_valid       (primary_valid)
  );

  tag_formatter u_tag_formatter (
    .clk_root            (clk_root),
    .clk_qtr             (clk_qtr),
    .radio_rst_n         (radio_rst_n),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_occupied      (entry_occupied),
    .entry_punctured     (entry_punctured),
    .entry_position      (entry_position),
    .entry_bandwidth     (entry_bandwidth),
    .entry_legal         (entry_legal),
    .entry_time          (entry_time),
    .entry_primary       (entry_primary),
    .entry_primary_in    (entry_primary_in),
    .entry_primary_valid (entry_primary_valid),
    .tag_valid           (tag_valid),
    .tag_data            (tag_data),
    .tag_count           (tag_count)
  );

  // ==================================================================
  // Register port
  // ==================================================================

  ahb_registers u_ahb_registers (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .reg_enable           (reg_enable),
    .reg_stf_ratio        (reg_stf_ratio),
    .reg_stf_min_len      (reg_stf_min_len),
    .reg_stf_energy_min   (reg_stf_energy_min),
    .reg_ltf_thresh       (reg_ltf_thresh),
    .reg_link_ratio       (reg_link_ratio),
    .reg_cfo_tol          (reg_cfo_tol),
    .reg_mf_floor         (reg_mf_floor),
    .reg_track_depth      (reg_track_depth),
    .reg_track_margin     (reg_track_margin),
    .cfg_write            (cfg_write),
    .status_cfg_loaded    (status_cfg_loaded),
    .status_sync_mismatch (status_sync_mismatch),
    .status_search_busy   (status_search_busy),
    .status_primary       (status_primary),
    .status_primary_valid (status_primary_valid),
    .status_drops         (status_drops),
    .status_tags          (status_tags),
    .status_searches      (status_searches),
    .status_last_search   (status_last_search)
  );

  config_transfer u_config_transfer (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clk_qtr            (clk_qtr),
    .radio_rst_n        (radio_rst_n),
    .cfg_write          (cfg_write),
    .reg_enable         (reg_enable),
    .reg_stf_ratio      (reg_stf_ratio),
    .reg_stf_min_len    (reg_stf_min_len),
    .reg_stf_energy_min (reg_stf_energy_min),
    .reg_ltf_thresh     (reg_ltf_thresh),
    .reg_link_ratio     (reg_link_ratio),
    .reg_cfo_tol        (reg_cfo_tol),
    .reg_mf_floor       (reg_mf_floor),
    .reg_track_depth    (reg_track_depth),
    .reg_track_margin   (reg_track_margin),
    .cfg_loaded         (cfg_loaded),
    .cfg_detect         (cfg_detect),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .cfg_link_ratio     (cfg_link_ratio),
    .cfg_cfo_tol        (cfg_cfo_tol),
    .cfg_mf_floor       (cfg_mf_floor),
    .cfg_track_depth    (cfg_track_depth),
    .cfg_track_margin   (cfg_track_margin)
  );

  status_transfer u_status_transfer (
    .clk_root             (clk_root),
    .radio_rst_n          (radio_rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .sync_mismatch        (sync_mismatch),
    .cfg_loaded           (cfg_loaded),
    .search_busy          (search_busy),
    .primary              (primary),
    .primary_valid        (primary_valid),
    .drop_count           (drop_count),
    .tag_count            (tag_count),
    .search_count         (search_count),
    .last_search_cycles   (last_search_cycles),
    .status_cfg_loaded    (status_cfg_loaded),
    .status_sync_mismatch (status_sync_mismatch),
    .status_search_busy   (status_search_busy),
    .status_primary       (status_primary),
    .status_primary_valid (status_primary_valid),
    .status_drops         (status_drops),
    .status_tags          (status_tags),
    .status_searches      (status_searches),
    .status_last_search   (status_last_search)
  );

endmodule
