// ======================================================================
// xcheck_tb.sv
// Four-state start-up test of the detector top
// ======================================================================

`define XCHECK_LANE(k) \
    .west_l``k``_valid  (west_valid[k]),  \
    .west_l``k``_stream (west_stream[k]), \
    .west_l``k``_iq     (west_iq[k]),     \
    .east_l``k``_valid  (east_valid[k]),  \
    .east_l``k``_stream (east_stream[k]), \
    .east_l``k``_iq     (east_iq[k]),

module xcheck_tb;

  localparam int  LANES        = 8;
  localparam real ROOT_HIGH_NS = 0.470;
  localparam real ROOT_LOW_NS  = 0.471;
  localparam real HCLK_HALF_NS = 2.0;

  // ====================================================================
  // Ports
  // ====================================================================

  logic                   clk_root   = 1'b0;
  logic                   hclk       = 1'b0;
  logic                   div_sync   = 1'b0;
  logic                   rst_n      = 1'b0;
  logic                   hresetn    = 1'b0;
  logic                   test_mode  = 1'b0;
  logic                   scan_en    = 1'b0;
  logic [54:0]            scan_in    = '0;
  wire  [54:0]            scan_out;

  logic [LANES-1:0]       west_valid  = '0;
  logic [LANES-1:0][2:0]  west_stream = '0;
  logic [LANES-1:0][23:0] west_iq     = '0;
  wire  [LANES-1:0]       east_valid;
  wire  [LANES-1:0][2:0]  east_stream;
  wire  [LANES-1:0][23:0] east_iq;
  wire                    tag_valid;
  wire  [63:0]            tag_data;

  logic                   ahb_hsel    = 1'b0;
  logic [11:0]            ahb_haddr   = '0;
  logic [1:0]             ahb_htrans  = 2'd0;
  logic                   ahb_hwrite  = 1'b0;
  logic [2:0]             ahb_hsize   = 3'd2;
  logic [31:0]            ahb_hwdata  = '0;
  logic                   ahb_hready  = 1'b1;
  wire  [31:0]            ahb_hrdata;
  wire                    ahb_hreadyout;
  wire                    ahb_hresp;

  bwdet_top dut (
    .clk_root      (clk_root),
    .hclk          (hclk),
    .div_sync      (div_sync),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    `XCHECK_LANE(0)
    `XCHECK_LANE(1)
    `XCHECK_LANE(2)
    `XCHECK_LANE(3)
    `XCHECK_LANE(4)
    `XCHECK_LANE(5)
    `XCHECK_LANE(6)
    `XCHECK_LANE(7)
    .tag_valid     (tag_valid),
    .tag_data      (tag_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ====================================================================
  // Clocks and checks
  // ====================================================================

  always begin
    #(ROOT_LOW_NS)  clk_root = 1'b1;
    #(ROOT_HIGH_NS) clk_root = 1'b0;
  end

  initial begin
    #1.3;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  bit          radio_checked = 1'b0;
  bit          bus_checked   = 1'b0;
  int          errors        = 0;
  int          root_cycles   = 0;
  logic [31:0] seed          = 32'h1234_5678;

  wire [288:0] radio_outputs = {east_valid, east_stream, east_iq, tag_valid, tag_data};
  wire [33:0]  bus_outputs   = {ahb_hrdata, ahb_hreadyout, ahb_hresp};

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(negedge clk_root) begin
    root_cycles++;
    if (radio_checked) begin
      if ($isunknown({tag_valid, east_valid}))
        fail($sformatf("control output unknown: tag_valid %b east valid %b", tag_valid,
                       east_valid));
      if ($isunknown(radio_outputs))
        fail("east or tag port unknown");
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown: %b", scan_out));
    end
    if (bus_checked) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      if ($isunknown(bus_outputs))
        fail($sformatf("ahb_hrdata unknown: %h", ahb_hrdata));
    end

    // West traffic with every input known, valid in three cycles of five
    west_valid = {LANES{(root_cycles % 20) < 12}};
    for (int lane = 0; lane < LANES; lane++) begin
      west_stream[lane] = 3'(root_cycles / 4);
      west_iq[lane]     = 24'(next_random());
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic bus_read(logic [11:0] addr);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    ahb_haddr  = addr;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr  = addr;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
  endtask

  initial begin
    // Bus reset from time 0, released after ten hclk cycles
    fork
      begin
        repeat (2)
          @(posedge hclk);
        @(negedge hclk);
        bus_checked = 1'b1;
        repeat (8)
          @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none

    // The strobe sets the divider's phase while rst_n is low
    repeat (24)
      @(negedge clk_root);
    div_sync = 1'b1;
    @(negedge clk_root);
    div_sync = 1'b0;

    // Six clk_qtr cycles bring the reset to every radio register
    repeat (24)
      @(negedge clk_root);
    radio_checked = 1'b1;
    repeat (60)
      @(negedge clk_root);
    rst_n = 1'b1;

    // Traffic, register reads and a write after the resets
    repeat (40)
      @(negedge clk_root);
    for (int i = 0; i < 14; i++)
      bus_read(12'(4 * i));
    bus_write(12'h00C, 32'h0000_00B8);
    bus_read(12'h00C);
    repeat (200)
      @(negedge clk_root);

    $display("Checked %0d root cycles", root_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d unknown outputs after reset", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

`undef XCHECK_LANE
