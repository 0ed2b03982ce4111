// ======================================================================
// bwdet_top_tb.sv
// Self-checking testbench of the detector top
// ======================================================================

`define BWDET_LANE(k) \
    .west_l``k``_valid  (west_valid[k]),  \
    .west_l``k``_stream (west_stream[k]), \
    .west_l``k``_iq     (west_iq[k]),     \
    .east_l``k``_valid  (east_valid[k]),  \
    .east_l``k``_stream (east_stream[k]), \
    .east_l``k``_iq     (east_iq[k]),

module bwdet_top_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int  LANES          = 8;

  // Case memory sizes, which a long run overrides
  parameter  int  MAX_INSTANTS   = 8192;
  parameter  int  MAX_TAGS       = 2048;
  parameter  int  MAX_ACTIONS    = 512;
  parameter  int  MAX_SEARCHES   = 512;

  localparam int  PASS_DELAY     = 4;
  localparam real TAG_LIMIT_NS   = 5000.0;
  localparam int  SEARCH_MIN     = 1980;
  localparam int  SEARCH_MAX     = 2600;
  localparam int  ERROR_LIMIT    = 25;

  localparam logic [31:0] ID_VALUE          = 32'h4257_4454;
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_LTF_CFG      = 12'h00C;
  localparam logic [11:0] ADDR_TRACK_CFG    = 12'h014;
  localparam logic [11:0] ADDR_STATUS       = 12'h020;
  localparam logic [11:0] ADDR_DROPS        = 12'h024;
  localparam logic [11:0] ADDR_TAGS         = 12'h028;

  // CTRL, STF_CFG, LTF_CFG, LINK_CFG, TRACK_CFG
  localparam logic [31:0] CFG_RESET  [5] = '{32'h0000_0001, 32'h0004_3006, 32'h0000_0070,
                                             32'h0030_020B, 32'h0000_0410};
  localparam logic [31:0] CFG_MASK   [5] = '{32'h0000_0001, 32'h00FF_FF0F, 32'h0000_03FF,
                                             32'h00FF_0F1F, 32'h0000_3F7F};
  // STATUS, DROPS, TAGS, SEARCHES, LAST_SEARCH
  localparam logic [31:0] STATUS_MASK [5] = '{32'h0000_01F7, 32'h0000_FFFF, 32'h0000_FFFF,
                                              32'h0000_FFFF, 32'h0000_0FFF};

  localparam logic [7:0] ACTION_RADIO_RESET = 8'h01;
  localparam logic [7:0] ACTION_WRITE       = 8'h02;
  localparam logic [7:0] ACTION_BUS_RESET   = 8'h03;
  localparam logic [7:0] ACTION_STROBE      = 8'h04;
  localparam logic [7:0] ACTION_READ        = 8'h05;

  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_BUSY   = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ    = 2'd3;

  // ====================================================================
  // Ports
  // ====================================================================

  logic                   clk_root      = 1'b0;
  logic                   hclk          = 1'b0;
  logic                   div_sync      = 1'b0;
  logic                   rst_n         = 1'b0;
  logic                   hresetn       = 1'b0;
  logic                   test_mode     = 1'b0;
  logic                   scan_en       = 1'b0;
  logic [54:0]            scan_in       = '0;
  wire  [54:0]            scan_out;

  logic [LANES-1:0]       west_valid    = '0;
  logic [LANES-1:0][2:0]  west_stream   = '0;
  logic [LANES-1:0][23:0] west_iq       = '0;
  wire  [LANES-1:0]       east_valid;
  wire  [LANES-1:0][2:0]  east_stream;
  wire  [LANES-1:0][23:0] east_iq;
  wire                    tag_valid;
  wire  [63:0]            tag_data;

  logic                   ahb_hsel      = 1'b0;
  logic [11:0]            ahb_haddr     = '0;
  logic [1:0]             ahb_htrans    = TRANS_IDLE;
  logic                   ahb_hwrite    = 1'b0;
  logic [2:0]             ahb_hsize     = 3'd2;
  logic [31:0]            ahb_hwdata    = '0;
  logic                   ahb_hready    = 1'b1;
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
    `BWDET_LANE(0)
    `BWDET_LANE(1)
    `BWDET_LANE(2)
    `BWDET_LANE(3)
    `BWDET_LANE(4)
    `BWDET_LANE(5)
    `BWDET_LANE(6)
    `BWDET_LANE(7)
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
  // Run state
  // ====================================================================

  // Options
  string        test_name;
  string        case_name;
  string        case_dir;
  string        cases_root = "tests/cases";
  string        pattern_name;
  string        case_names [$];
  int           seed = 0;
  int           inject = 0;
  bit           burst = 0;
  real          root_high_ns, root_low_ns;
  real          hclk_high_ns, hclk_low_ns, hclk_phase_ns;
  real          watchdog_ns = 0.0;
  bit           setup_done = 0;

  // Case data
  logic [1535:0] west_mem   [MAX_INSTANTS];
  logic [31:0]   meta_mem   [8];
  logic [103:0]  action_mem [MAX_ACTIONS];
  logic [103:0]  tag_mem    [MAX_TAGS];
  logic [239:0]  search_mem [MAX_SEARCHES];
  int            instant_count = 0;
  int            search_total = 0;
  int            tag_total = 0;
  int            action_count = 0;

  // Divider copy and clk_qtr cycle count
  logic [1:0]   count = '0;
  bit           qtr_rose = 0;
  bit           strobe_loads = 0;
  bit           load_pending = 0;
  int           cycle = 0;
  realtime      edge_ns = 0.0;
  bit           rst_at_edge = 0;
  logic [15:0]  rst_samples = '0;
  bit           radio_normal = 0;
  int           normal_run = 0;
  realtime      radio_change_ns = 0.0;
  bit           checks_on = 0;
  event         qtr_tick;

  // West presentation
  bit           pass_active = 0;
  int           pass_base = 0;
  int           pass_last = 0;
  int           pass_instant = 0;
  real          present_ns [MAX_INSTANTS];
  bit           presented  [MAX_INSTANTS];
  logic [223:0] west_word = '0;
  logic [223:0] history [16];
  logic [223:0] pipe    [4];
  logic [63:0]  rng_state = '0;

  // Tags
  int           tag_index = 0;
  int           tags_expected = 0;
  int           tags_since_reset = 0;
  int           groups_since_reset = 0;
  bit           all_flagged = 0;
  int           last_tag_cycle = 0;
  realtime      last_tag_ns = 0.0;
  logic [7:0]   last_tag_time = '0;
  logic [3:0]   last_primary = '0;
  bit           last_primary_valid = 0;
  bit           previous_tag_valid = 0;
  real          latency_max = 0.0;
  bit           latency_seen = 0;

  // Pass-through delay measurement
  bit   [8:1]   delay_match;
  int           delay_samples = 0;
  int           checked_cycles = 0;

  // Register port
  bit           bus_busy = 0;
  bit           bus_checks_on = 0;
  bit           release_pending = 0;
  logic [31:0]  shadow [5];
  bit           dp_active = 0;
  bit           dp_write = 0;
  logic [11:0]  dp_addr = '0;
  logic [31:0]  dp_wdata = '0;
  int           dp_id = 0;
  logic [31:0]  ap_wdata = '0;
  int           ap_id = 0;
  int           next_read_id = 0;
  logic [31:0]  read_log  [256];
  int           bus_cycles = 0;
  int           hrdata_checks = 0;
  int           drops_read = -1;

  // Status expectations
  bit           mismatch_expected = 0;
  realtime      mismatch_change_ns = 0.0;
  realtime      track_change_ns = 0.0;
  bit           track_cleared = 0;
  bit           track_unknown = 0;
  int           search_cycles_max = 0;
  int           case_epoch = 0;
  int           normal_cycle = 0;
  int           search_first = 0;
  int           search_phase [MAX_SEARCHES];
  int           last_search_checks = 0;
  int           status_checks = 0;

  int           four_antenna_tags = -1;

  int           errors = 0;

  // ====================================================================
  // Reporting
  // ====================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("Too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic string choose(bit condition, string when_set, string when_clear);
    if (condition)
      return when_set;
    return when_clear;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // ====================================================================
  // Setup
  // ====================================================================

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic setup();
    real   period_ns, hclk_ns, phase_ns;
    string text;
    int    total_ps;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    case_name = test_name;
    if (test_name == "ahb" || test_name == "div_sync" || test_name == "reset_combo")
      case_name = "basic";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases_root=%s", cases_root));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("inject_error=%d", inject))
      inject = 0;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    repeat (4) void'(rand32());

    period_ns = 0.941;
    hclk_ns   = 4.0;
    phase_ns  = 1.7;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("hclk_ns=%s", text))
      hclk_ns = text.atoreal();
    if ($value$plusargs("hclk_phase_ns=%s", text))
      phase_ns = text.atoreal();
    total_ps      = int'(period_ns * 1000.0);
    root_high_ns  = (total_ps / 2) / 1000.0;
    root_low_ns   = (total_ps - total_ps / 2) / 1000.0;
    total_ps      = int'(hclk_ns * 1000.0);
    hclk_high_ns  = (total_ps / 2) / 1000.0;
    hclk_low_ns   = (total_ps - total_ps / 2) / 1000.0;
    hclk_phase_ns = phase_ns;

    // +cases=a,b,c runs the cases in turn after one start-up
    if ($value$plusargs("cases=%s", text)) begin
      split_names(text);
      if (!$test$plusargs("test="))
        test_name = "cases";
      case_name = case_names[0];
    end else begin
      case_names.push_back(case_name);
    end
    load_case(case_name);
  endtask

  task automatic split_names(string list);
    int start;
    start = 0;
    for (int position = 0; position <= list.len(); position++)
      if (position == list.len() || list[position] == ",") begin
        if (position > start)
          case_names.push_back(list.substr(start, position - 1));
        start = position + 1;
      end
  endtask

  task automatic load_case(string name);
    case_name = name;
    case_dir = {cases_root, "/top/", case_name};
    foreach (meta_mem[i])
      meta_mem[i] = '0;
    if (!file_exists({case_dir, "/meta.hex"}) || !file_exists({case_dir, "/west.hex"})
        || !file_exists({case_dir, "/tags.hex"}) || !file_exists({case_dir, "/schedule.hex"})
        || !file_exists({case_dir, "/searches.hex"})) begin
      $display("ERROR: case %s is incomplete or missing", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/meta.hex"}, meta_mem, 0, 4);
    instant_count = int'(meta_mem[0]);
    tag_total     = int'(meta_mem[1]);
    action_count  = int'(meta_mem[2]);
    search_total  = int'(meta_mem[4]);
    if (instant_count < 1 || instant_count > MAX_INSTANTS - 1 || tag_total > MAX_TAGS
        || action_count > MAX_ACTIONS || search_total > MAX_SEARCHES
        || (tag_total > 0 && search_total == 0)) begin
      $display("ERROR: case %s is larger than the bench takes", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/west.hex"}, west_mem, 0, instant_count - 1);
    if (tag_total > 0)
      $readmemh({case_dir, "/tags.hex"}, tag_mem, 0, tag_total - 1);
    if (action_count > 0)
      $readmemh({case_dir, "/schedule.hex"}, action_mem, 0, action_count - 1);
    if (search_total > 0)
      $readmemh({case_dir, "/searches.hex"}, search_mem, 0, search_total - 1);

    burst = meta_mem[3][0];
    if ($value$plusargs("pattern=%s", pattern_name)) begin
      if (pattern_name == "burst")
        burst = 1'b1;
      else if (pattern_name == "spread")
        burst = 1'b0;
      else begin
        $display("ERROR: pattern %s is not a top pattern", pattern_name);
        $display("BENCH FAIL");
        $finish;
      end
    end

    // Sixty microseconds above the stimulus covers every test's extra passes
    watchdog_ns = $realtime + 60000.0 + 53.0 * instant_count;
    if (test_name == "reset_combo")
      watchdog_ns = 400000.0;
    $display("Test %s, case %s, %0d instants, %0d tags, %0d actions, %s pattern, seed %0d",
             test_name, case_name, instant_count, tag_total, action_count,
             choose(burst, "burst", "spread"), seed);
  endtask

  // ====================================================================
  // Clocks and watchdog
  // ====================================================================

  initial begin : root_clock
    wait (setup_done);
    forever begin
      #(root_low_ns)  clk_root = 1'b1;
      #(root_high_ns) clk_root = 1'b0;
    end
  end

  initial begin : bus_clock
    wait (setup_done);
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(hclk_high_ns);
      hclk = 1'b0;
      #(hclk_low_ns);
    end
  end

  initial begin : watchdog
    wait (setup_done);
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // ====================================================================
  // Divider copy
  // ====================================================================

  // The bench keeps its own copy of the clk_qtr phase. A strobe loads the
  // count only where the bench has placed it inside a radio reset. The
  // strobe is registered first, so the count enters 2 on the edge after
  // the one that samples it.
  always @(posedge clk_root) begin
    logic [1:0] next_count;
    next_count   = load_pending ? 2'd2 : count + 2'd1;
    load_pending = div_sync && strobe_loads;
    qtr_rose     = !count[1] && next_count[1];
    count        = next_count;
    if (qtr_rose) begin
      edge_ns     = $realtime;
      rst_at_edge = rst_n;
    end
  end

  always @(negedge clk_root) begin
    if (qtr_rose) begin
      qtr_rose = 1'b0;
      cycle_work();
      ->qtr_tick;
    end
  end

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(qtr_tick);
  endtask

  // ====================================================================
  // Instant timing
  // ====================================================================

  function automatic int instant_start(int instant);
    return (instant * 425) >>> 5;
  endfunction

  // Stream of a slot within an instant, -1 for an idle slot
  function automatic int slot_stream(int offset, int length);
    if (burst)
      return offset < 8 ? offset : -1;
    for (int stream = 0; stream < 8; stream++)
      if ((stream * length) / 8 == offset)
        return stream;
    return -1;
  endfunction

  function automatic int stream_offset(int instant, int stream);
    int length;
    length = instant_start(instant + 1) - instant_start(instant);
    if (burst)
      return stream;
    return (stream * length) / 8;
  endfunction

  function automatic int cycle_of(int instant, int stream);
    return pass_base + instant_start(instant) + stream_offset(instant, stream);
  endfunction

  // ====================================================================
  // Port words
  // ====================================================================

  function automatic logic [223:0] east_word();
    logic [223:0] word;
    for (int lane = 0; lane < LANES; lane++)
      word[28*lane +: 28] = {east_valid[lane], east_stream[lane], east_iq[lane]};
    return word;
  endfunction

  function automatic logic [223:0] idle_word();
    logic [223:0] word;
    for (int lane = 0; lane < LANES; lane++)
      word[28*lane +: 28] = {1'b0, 27'(rand32())};
    return word;
  endfunction

  function automatic logic [223:0] sample_word(int instant, int stream);
    logic [223:0] word;
    for (int lane = 0; lane < LANES; lane++)
      word[28*lane +: 28] = {1'b1, 3'(stream), west_mem[instant][24*(8*lane + stream) +: 24]};
    return word;
  endfunction

  function automatic string lane_text(logic [27:0] value);
    return $sformatf("valid %0b stream %0d iq %06h", value[27], value[26:24], value[23:0]);
  endfunction

  // ====================================================================
  // Per-cycle work at the root falling edge after each clk_qtr edge
  // ====================================================================

  task automatic cycle_work();
    cycle++;
    rst_samples = {rst_samples[14:0], rst_at_edge};
    if (radio_normal != rst_samples[4])
      radio_change_ns = $realtime;
    if (!radio_normal && rst_samples[4]) begin
      normal_cycle = cycle;
      plan_searches();
    end
    radio_normal = rst_samples[4];
    normal_run   = radio_normal ? (normal_run < 1000 ? normal_run + 1 : normal_run) : 0;
    if (!radio_normal) begin
      tags_since_reset   = 0;
      groups_since_reset = 0;
      all_flagged        = 1'b1;
      track_cleared      = 1'b0;
      track_unknown      = 1'b0;
      if (mismatch_expected)
        mismatch_change_ns = $realtime;
      mismatch_expected  = 1'b0;
    end

    // Pass-through model: four stages that all leave reset on one edge
    if (radio_normal) begin
      pipe[3] = pipe[2];
      pipe[2] = pipe[1];
      pipe[1] = pipe[0];
      pipe[0] = west_word;
    end else begin
      foreach (pipe[i])
        pipe[i] = '0;
    end

    if (checks_on) begin
      check_east();
      check_tags();
    end

    present_next();
  endtask

  task automatic check_east();
    logic [223:0] expected;
    logic [223:0] actual;
    string        note;
    note = "";
    if (!radio_normal)
      note = " (radio in reset)";
    expected = pipe[3];
    actual   = east_word();
    checked_cycles++;
    if ((inject == 2 && checked_cycles == 400) || (inject == 14 && checked_cycles == 3))
      expected[5] = !expected[5];
    if (actual !== expected) begin
      for (int lane = 0; lane < LANES; lane++)
        if (actual[28*lane +: 28] !== expected[28*lane +: 28])
          fail($sformatf("cycle %0d east_l%0d expected %s, got %s%s", cycle, lane,
                         lane_text(expected[28*lane +: 28]), lane_text(actual[28*lane +: 28]),
                         note));
    end

    // Measured delay over cycles whose four stages all hold taken samples
    if (normal_run >= 12) begin
      delay_samples++;
      for (int delay = 1; delay <= 8; delay++)
        if (actual !== history[(cycle - delay) & 15])
          delay_match[delay] = 1'b0;
    end
  endtask

  task automatic check_tags();
    logic [63:0] expected;
    logic [31:0] instant;
    logic [7:0]  flags;
    real         latency;
    real         limit;
    bit          in_reset;

    in_reset = !radio_normal || inject == 18;
    if (tag_valid !== 1'b1) begin
      if (tag_valid !== 1'b0)
        fail($sformatf("cycle %0d tag_valid is %b", cycle, tag_valid));
      else if (tag_data !== ((inject == 11 && checked_cycles == 500) ? 64'd1 : 64'd0))
        fail($sformatf("cycle %0d tag_data %016h while tag_valid is low", cycle, tag_data));
      previous_tag_valid = 1'b0;
      return;
    end

    if (in_reset)
      fail($sformatf("cycle %0d tag %016h while the radio logic is in reset", cycle, tag_data));
    if (previous_tag_valid || (inject == 17 && tag_index == 0))
      fail($sformatf("cycle %0d tag_valid high in two consecutive cycles", cycle));
    previous_tag_valid = 1'b1;

    if (tag_index >= tags_expected + (inject == 4 ? 1 : 0)) begin
      fail($sformatf("cycle %0d unexpected tag %016h (tag %0d, %0d expected)", cycle, tag_data,
                     tag_index, tags_expected));
    end else begin
      {expected, instant, flags} = tag_mem[tag_index];
      if (inject == 1 && tag_index == 0)
        expected[0] = !expected[0];
      if (tag_data !== expected)
        fail($sformatf("cycle %0d tag %0d expected %016h, got %016h (differs in %016h)", cycle,
                       tag_index, expected, tag_data, expected ^ tag_data));
      if (instant >= MAX_INSTANTS || !presented[instant]) begin
        fail($sformatf("tag %0d refers to instant %0d, which was not presented", tag_index,
                       instant));
      end else begin
        latency = $realtime - present_ns[instant];
        limit   = inject == 3 ? 100.0 : TAG_LIMIT_NS;
        if (flags[0]) begin
          if (latency > limit)
            fail($sformatf("tag %0d latency %0.1f ns exceeds %0.0f ns", tag_index, latency,
                           limit));
          if (!latency_seen || latency > latency_max)
            latency_max = latency;
          latency_seen = 1'b1;
        end
      end
      if (!flags[0])
        all_flagged = 1'b0;
    end

    if (tags_since_reset == 0 || tag_data[55:48] != last_tag_time || cycle - last_tag_cycle > 300) begin
      groups_since_reset++;
      check_busy_polls();
    end
    tag_index++;
    tags_since_reset++;
    last_tag_cycle     = cycle;
    last_tag_ns        = $realtime;
    last_tag_time      = tag_data[55:48];
    last_primary       = tag_data[15:12];
    last_primary_valid = tag_data[2];
    track_cleared      = 1'b0;
    track_unknown      = 1'b0;
  endtask

  task automatic present_next();
    int rel;
    int offset;
    int length;
    int stream;

    west_word = idle_word();
    if (pass_active) begin
      rel = cycle - pass_base;
      if (rel >= 0) begin
        while (instant_start(pass_instant + 1) <= rel)
          pass_instant++;
        if (pass_instant > pass_last) begin
          pass_active = 1'b0;
        end else begin
          offset = rel - instant_start(pass_instant);
          length = instant_start(pass_instant + 1) - instant_start(pass_instant);
          stream = slot_stream(offset, length);
          if (stream >= 0) begin
            west_word = sample_word(pass_instant, stream);
            if (stream == 7) begin
              present_ns[pass_instant] = $realtime;
              presented[pass_instant]  = 1'b1;
            end
          end
        end
      end
    end

    history[cycle & 15] = west_word;
    for (int lane = 0; lane < LANES; lane++)
      {west_valid[lane], west_stream[lane], west_iq[lane]} = west_word[28*lane +: 28];
  endtask

  // East and tag ports change only on a clk_qtr edge of the bench's phase
  wire [288:0] east_ports = {east_valid, east_stream, east_iq, tag_valid, tag_data};

  always @(east_ports) begin
    if (checks_on && $realtime != edge_ns + (inject == 13 ? 0.001 : 0.0))
      fail($sformatf("east ports changed at %0.3f ns, the last clk_qtr edge was at %0.3f ns",
                     $realtime, edge_ns));
  end

  // ====================================================================
  // Resets and strobes
  // ====================================================================

  // Cycles around scheduled radio resets, kept free of strobes in traffic
  int reset_window_first [$];
  int reset_window_last  [$];

  function automatic bit near_reset();
    foreach (reset_window_first[i])
      if (cycle >= reset_window_first[i] && cycle <= reset_window_last[i])
        return 1'b1;
    return !rst_n || !radio_normal;
  endfunction

  // A strobe sampled with the count at shift (mod 4), so that the edge it
  // marks finds the count at 1 + shift. Shift 0 agrees with the running
  // phase.
  task automatic strobe(int shift, bit in_reset);
    logic [1:0] prior;
    if (!in_reset)
      while (near_reset())
        @(qtr_tick);
    prior = 2'(shift);
    do
      @(negedge clk_root);
    while (count != prior);
    div_sync     = 1'b1;
    strobe_loads = in_reset;
    @(negedge clk_root);
    div_sync     = 1'b0;
    strobe_loads = 1'b0;

    // A disagreeing strobe reaches the sticky bit on the marked edge
    if (!in_reset && shift != 0) begin
      if (!mismatch_expected)
        mismatch_change_ns = $realtime;
      mismatch_expected = 1'b1;
    end
  endtask

  // rst_n low from cycle fall_cycle to release_cycle, changing at offset_ns
  // after the root falling edge that follows each clk_qtr edge
  task automatic radio_reset(int fall_cycle, int release_cycle, real offset_ns, int shift);
    wait_cycle(fall_cycle);
    #(offset_ns);
    rst_n = 1'b0;
    wait_cycle(fall_cycle + 2);
    strobe(shift, 1'b1);
    wait_cycle(release_cycle);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  // A random offset that keeps clear of both clk_qtr edges
  function automatic real random_offset();
    real quarter;
    quarter = 4.0 * (root_high_ns + root_low_ns);
    return 0.05 + (rand32() % 1000) / 1000.0 * (quarter - 0.7);
  endfunction

  function automatic real mid_offset();
    return root_high_ns + root_low_ns;
  endfunction

  // Presents instants 0..last from base_cycle on
  task automatic start_pass(int base_cycle, int last, int expected_tags);
    foreach (presented[i])
      presented[i] = 1'b0;
    pass_base     = base_cycle;
    pass_last     = last;
    case_epoch    = 0;
    pass_instant  = 0;
    tag_index     = 0;
    tags_expected = expected_tags;
    pass_active   = 1'b1;
  endtask

  task automatic wait_pass();
    while (pass_active)
      @(qtr_tick);
  endtask

  // ====================================================================
  // Register port monitor
  // ====================================================================

  function automatic int config_index(logic [11:0] addr);
    int index;
    index = int'(addr[11:2]);
    return (index >= 1 && index <= 5) ? index - 1 : -1;
  endfunction

  function automatic int status_index(logic [11:0] addr);
    int index;
    index = int'(addr[11:2]);
    return (index >= 8 && index <= 12) ? index - 8 : -1;
  endfunction

  function automatic int depth_of(logic [31:0] value);
    int depth;
    depth = int'(value[6:0]);
    return depth == 0 ? 1 : (depth > 64 ? 64 : depth);
  endfunction

  function automatic void shadow_set(int index, logic [31:0] value);
    logic [31:0] prior;
    prior = shadow[index];
    shadow[index] = value & CFG_MASK[index];
    if (index == 4 && prior[6:0] != shadow[index][6:0]) begin
      track_change_ns = $realtime;
      if (depth_of(prior) != depth_of(shadow[index]))
        track_cleared = 1'b1;
      else
        track_unknown = 1'b1;
    end
  endfunction

  always @(posedge hclk) begin
    int index;
    bus_cycles++;
    if (dp_active && dp_write) begin
      index = config_index(dp_addr);
      if (index >= 0)
        shadow_set(index, ahb_hwdata);
    end
    if (!hresetn) begin
      for (int i = 0; i < 5; i++)
        shadow_set(i, CFG_RESET[i]);
      dp_active = 1'b0;
      if (bus_cycles > 2)
        bus_checks_on = 1'b1;
    end else begin
      dp_active = ahb_hsel && ahb_htrans[1] && ahb_hready;
      dp_write  = ahb_hwrite;
      dp_addr   = ahb_haddr;
      dp_wdata  = ap_wdata;
      dp_id     = ap_id;
    end
  end

  always @(negedge hclk) begin
    logic [31:0] expected;
    int          index;
    if (bus_checks_on) begin
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== ((inject == 7 && bus_cycles == 300) ? 1'b1 : 1'b0))
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (dp_active && !dp_write) begin
        index = config_index(dp_addr);
        if (index >= 0) begin
          expected = shadow[index];
          if (inject == 5 && index == 0)
            expected[0] = !expected[0];
          if (ahb_hrdata !== expected)
            fail($sformatf("read of %03h returned %08h, expected %08h", dp_addr, ahb_hrdata,
                           expected));
        end else if (dp_addr[11:2] == 0) begin
          if (ahb_hrdata !== ID_VALUE)
            fail($sformatf("read of ID returned %08h", ahb_hrdata));
        end else if (status_index(dp_addr) >= 0) begin
          if ((ahb_hrdata & ~STATUS_MASK[status_index(dp_addr)]) !== 32'd0)
            fail($sformatf("read of %03h returned %08h, with unused bits set", dp_addr,
                           ahb_hrdata));
        end else if (ahb_hrdata !== 32'd0) begin
          fail($sformatf("read of unmapped %03h returned %08h", dp_addr, ahb_hrdata));
        end
        read_log[dp_id & 255] = ahb_hrdata;
      end else begin
        hrdata_checks++;
        if (ahb_hrdata !== ((inject == 6 && hrdata_checks == 200) ? 32'd1 : 32'd0))
          fail($sformatf("ahb_hrdata %08h outside a read data phase", ahb_hrdata));
      end
    end
    ahb_hwdata = (dp_active && dp_write) ? dp_wdata : rand32();
  end

  // ====================================================================
  // Register port master
  // ====================================================================

  task automatic bus_acquire();
    while (bus_busy)
      @(negedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  // One address phase, driven at the falling edge of hclk
  task automatic bus_cycle(bit sel, logic [1:0] trans, bit write, logic [11:0] addr,
                           logic [2:0] size, bit ready, logic [31:0] wdata, int id);
    @(negedge hclk);
    if (release_pending) begin
      hresetn         = 1'b1;
      release_pending = 1'b0;
    end
    ahb_hsel   = sel;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = size;
    ahb_hready = ready;
    ap_wdata   = wdata;
    ap_id      = id;
  endtask

  task automatic bus_idle();
    bus_cycle(1'b0, TRANS_IDLE, 1'(rand32()), 12'(rand32()), 3'd2, 1'b1, 32'd0, 0);
  endtask

  task automatic bus_write_phase(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    bus_cycle(1'b1, TRANS_NONSEQ, 1'b1, addr, size, 1'b1, data, 0);
  endtask

  task automatic bus_read_phase(logic [11:0] addr, output int id);
    next_read_id++;
    id = next_read_id;
    bus_cycle(1'b1, TRANS_NONSEQ, 1'b0, addr, 3'd2, 1'b1, 32'd0, id);
  endtask

  // Waits until every issued data phase has ended and been logged
  task automatic bus_flush();
    bus_idle();
    @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    bus_acquire();
    bus_write_phase(addr, data, size);
    bus_flush();
    bus_release();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    bus_acquire();
    bus_read_phase(addr, id);
    bus_flush();
    data = read_log[id & 255];
    bus_release();
  endtask

  // hresetn low for exactly `cycles` rising edges of hclk; the next bus
  // cycle releases it, so a transfer in that cycle is the first after it
  task automatic bus_reset_hold(int cycles);
    @(negedge hclk);
    hresetn    = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    repeat (cycles - 1)
      @(negedge hclk);
    release_pending = 1'b1;
  endtask

  task automatic bus_reset(int cycles);
    bus_acquire();
    bus_reset_hold(cycles);
    bus_idle();
    bus_release();
  endtask

  // ====================================================================
  // Status checks
  // ====================================================================

  function automatic real hclk_period();
    return hclk_high_ns + hclk_low_ns;
  endfunction

  function automatic logic [11:0] random_unmapped();
    logic [11:0] addr;
    addr = 12'(rand32());
    return addr < 12'h040 ? addr | 12'h040 : addr;
  endfunction

  // Write-slot count in the start cycle of every search of the epoch that
  // a radio reset has just begun. The slot counter starts with the radio
  // logic, a close falls 8 clk_qtr cycles after the cycle that presents
  // stream 7 of its instant, and a held search starts in the last cycle of
  // the one before it. The phase of a close by an event is not fixed.
  function automatic void plan_searches();
    logic [31:0]  close;
    logic [7:0]   flags;
    logic [7:0]   epoch;
    logic [191:0] cycles;
    int           phase;
    int           previous;
    int           offset;
    search_first = search_total;
    phase        = -1;
    previous     = -1;
    for (int j = 0; j < search_total; j++) begin
      {close, flags, epoch, cycles} = search_mem[j];
      if (int'(epoch) != case_epoch)
        continue;
      if (search_first == search_total)
        search_first = j;
      if (flags[0]) begin
        phase = (phase < 0 || previous < 0) ? -1 : (phase + previous) % 16;
      end else if (flags[1]) begin
        phase = -1;
      end else begin
        offset = cycle_of(int'(close), 7) + 8 - normal_cycle;
        phase  = (4 * (((offset % 4) + 4) % 4) + 7) % 16;
      end
      search_phase[j] = phase;
      previous        = phase < 0 ? -1 : int'(cycles[12*phase +: 12]);
    end
  endfunction

  // LAST_SEARCH after the search that gave the last tag group
  function automatic void check_last_search(logic [31:0] value, int index);
    logic [191:0] cycles;
    int           expected;
    bit           found;
    last_search_checks++;
    if (index >= search_total) begin
      fail($sformatf("LAST_SEARCH reads %0d after search %0d, the case has %0d", value, index,
                     search_total));
      return;
    end
    cycles = search_mem[index][191:0];
    if (search_phase[index] < 0) begin
      found = 1'b0;
      for (int phase = 0; phase < 16; phase++)
        if (value == 32'(cycles[12*phase +: 12]))
          found = 1'b1;
      if (!found)
        fail($sformatf("LAST_SEARCH reads %0d, no write-slot phase of search %0d gives it", value,
                       index));
      return;
    end
    expected = int'(cycles[12*search_phase[index] +: 12]) ^ (inject == 26 ? 1 : 0);
    if (value != 32'(expected))
      fail($sformatf("LAST_SEARCH reads %0d root cycles, search %0d from write-slot phase %0d takes %0d",
                     value, index, search_phase[index], expected));
  endfunction

  // Reads every status register in back-to-back cycles and checks them
  // against the bench's state where that state has been stable for longer
  // than the snapshot can lag
  task automatic status_check();
    logic [31:0] value [5];
    int          id    [5];
    realtime     start_ns;
    realtime     quiet_ns;
    int          tags_before, groups_before;
    bit          radio_before;
    logic [31:0] status;

    bus_acquire();
    start_ns      = $realtime;
    tags_before   = tags_since_reset;
    groups_before = groups_since_reset;
    radio_before  = radio_normal;
    for (int i = 0; i < 5; i++)
      bus_read_phase(ADDR_STATUS + 12'(4 * i), id[i]);
    bus_flush();
    for (int i = 0; i < 5; i++)
      value[i] = read_log[id[i] & 255];
    bus_release();
    status_checks++;

    // The snapshot may lag by 16 hclk cycles and the handshakes add a few more
    quiet_ns = 40.0 * hclk_period();
    repeat (20)
      @(posedge hclk);
    if (radio_normal != radio_before || tags_since_reset != tags_before)
      return;
    status = value[0];

    // Radio logic held in reset: every status register at its reset value
    if (!radio_normal) begin
      if (start_ns - radio_change_ns > quiet_ns) begin
        for (int i = 0; i < 5; i++)
          if (value[i] !== ((inject == 21 && i == 2) ? 32'd1 : 32'd0))
            fail($sformatf("status register %03h reads %08h in radio reset",
                           ADDR_STATUS + 12'(4 * i), value[i]));
      end
      return;
    end

    if (value[4] != 0 && tags_since_reset > 0) begin
      if (value[4] > search_cycles_max)
        search_cycles_max = int'(value[4]);
      if (value[4] < SEARCH_MIN || value[4] > (inject == 12 ? 100 : SEARCH_MAX))
        fail($sformatf("LAST_SEARCH reads %0d root cycles", value[4]));
    end

    if (start_ns - radio_change_ns < 1000.0 || start_ns - last_tag_ns < quiet_ns)
      return;

    if (groups_before > 0)
      check_last_search(value[4], search_first + groups_before - 1);

    if (status[0] !== (inject == 16 ? 1'b0 : 1'b1))
      fail($sformatf("STATUS %08h: cfg_loaded is not set 1 us after the radio reset", status));
    if (start_ns - mismatch_change_ns > quiet_ns
        && status[1] !== (inject == 9 ? !mismatch_expected : mismatch_expected))
      fail($sformatf("STATUS %08h: sync_mismatch expected %0b", status, mismatch_expected));
    if (value[2] !== 32'((tags_before + (inject == 8 ? 1 : 0)) & 16'hFFFF))
      fail($sformatf("TAGS reads %0d, %0d tags seen since the radio reset", value[2],
                     tags_before));
    if (value[3] !== 32'(groups_before + (inject == 15 ? 1 : 0)))
      fail($sformatf("SEARCHES reads %0d, %0d searches seen in the tags", value[3],
                     groups_before));
    if (tags_before == 0) begin
      if (status[8] !== 1'b0)
        fail($sformatf("STATUS %08h: primary_valid set before the first tag", status));
    end else if (!track_unknown && start_ns - track_change_ns > quiet_ns) begin
      if (track_cleared) begin
        if (status[8] !== (inject == 25 ? 1'b1 : 1'b0))
          fail($sformatf("STATUS %08h: primary_valid set after track_depth changed", status));
      end else if (status[8:4] !== {last_primary_valid, last_primary ^ (inject == 19 ? 4'd1 : 4'd0)}) begin
        fail($sformatf("STATUS %08h: primary %0d valid %0b expected after the last tag", status,
                       last_primary, last_primary_valid));
      end
    end
    if (!status[2] && all_flagged && value[1] !== (inject == 20 ? 32'd1 : 32'd0))
      fail($sformatf("DROPS reads %0d with every tag inside the latency bound", value[1]));
  endtask

  // Reads all configuration registers; the monitor compares them
  task automatic config_readback();
    int id;
    bus_acquire();
    for (int i = 0; i < 6; i++)
      bus_read_phase(12'(4 * i), id);
    bus_flush();
    bus_release();
  endtask

  // ====================================================================
  // Schedule
  // ====================================================================

  function automatic void action_fields(int index, output int instant, output logic [7:0] action,
                                        output logic [31:0] arg1, output logic [31:0] arg2);
    logic [31:0] word_instant;
    {word_instant, action, arg1, arg2} = action_mem[index];
    instant = int'(word_instant);
  endfunction

  // Entry of the first radio reset at instant 0, or -1
  function automatic int first_reset_entry();
    int          instant;
    logic [7:0]  action;
    logic [31:0] arg1, arg2;
    for (int i = 0; i < action_count; i++) begin
      action_fields(i, instant, action, arg1, arg2);
      if (instant == 0 && action == ACTION_RADIO_RESET)
        return i;
    end
    return -1;
  endfunction

  task automatic run_radio_resets();
    int          instant;
    logic [7:0]  action;
    logic [31:0] arg1, arg2;
    for (int i = 0; i < action_count; i++) begin
      action_fields(i, instant, action, arg1, arg2);
      if (action == ACTION_RADIO_RESET && instant > 0) begin
        fork
          automatic int          at     = instant;
          automatic int          stream = int'(arg1);
          automatic int          length = int'(arg2);
          scheduled_radio_reset(at, stream, length);
        join_none
      end
    end
  endtask

  task automatic scheduled_radio_reset(int instant, int stream, int length);
    int release_cycle;
    int shift;
    if (length < 8)
      length = 8;
    release_cycle = cycle_of(instant, stream) - PASS_DELAY;
    shift = 0;
    if ((test_name == "reset_radio" || test_name == "div_sync") && length >= 10)
      shift = rand_range(1, 3);
    $display("Radio reset for %0d cycles, first sample instant %0d stream %0d, phase shift %0d",
             length, instant, stream, shift);
    reset_window_first.push_back(release_cycle - length - 20);
    reset_window_last.push_back(release_cycle + 20);
    radio_reset(release_cycle - length, release_cycle, mid_offset(), shift);
    case_epoch++;
  endtask

  // Register port actions, divider strobes and read checks in file order
  task automatic run_bus_actions();
    int          instant;
    logic [7:0]  action;
    logic [31:0] arg1, arg2;
    logic [31:0] data;
    for (int i = 0; i < action_count; i++) begin
      action_fields(i, instant, action, arg1, arg2);
      case (action)
        ACTION_WRITE: begin
          if (instant > 3)
            wait_cycle(pass_base + instant_start(instant - 3));
          ahb_write(12'(arg1), arg2);
          config_readback();
        end
        ACTION_BUS_RESET: begin
          if (instant > 0) begin
            if (instant > 3)
              wait_cycle(pass_base + instant_start(instant - 3));
            bus_reset(int'(arg2) < 8 ? 8 : int'(arg2));
            config_readback();
          end
        end
        ACTION_STROBE: begin
          wait_cycle(pass_base + instant_start(instant));
          strobe(rand_range(1, 3), 1'b0);
        end
        ACTION_READ: begin
          wait_cycle(pass_base + instant_start(instant));
          ahb_read(12'(arg1), data);
          if (inject == 22)
            arg2 = ~arg2;
          if (data !== arg2)
            fail($sformatf("read of %03h at instant %0d returned %08h, the case expects %08h",
                           arg1[11:0], instant, data, arg2));
          if (case_name == "drops_long" && arg1[11:0] == ADDR_DROPS)
            drops_read = int'(data);
        end
        default: ;
      endcase
    end
  endtask

  // ====================================================================
  // Background status reads after tags and resets
  // ====================================================================

  bit status_watch_on = 1'b0;

  initial begin : status_watch
    int      seen_tags;
    realtime seen_change;
    wait (setup_done);
    seen_tags   = 0;
    seen_change = 0.0;
    forever begin
      repeat (50)
        @(posedge hclk);
      if (!status_watch_on)
        continue;
      if (tag_index == seen_tags && radio_change_ns == seen_change)
        continue;
      if ($realtime - last_tag_ns < 40.0 * hclk_period())
        continue;
      if (radio_normal && $realtime - radio_change_ns < 1200.0)
        continue;
      if (!radio_normal && $realtime - radio_change_ns < 200.0)
        continue;
      seen_tags   = tag_index;
      seen_change = radio_change_ns;
      status_check();
    end
  end

  // STATUS polls in traffic. A search runs for at least 1,980 root cycles
  // before its first tag, so every poll taken 300 to 1,700 ns before the
  // first tag of a search must show search_busy.
  localparam int POLLS = 16;
  realtime poll_ns    [POLLS];
  logic [31:0] poll_value [POLLS];
  int      poll_count = 0;

  function automatic void check_busy_polls();
    realtime age;
    for (int i = 0; i < POLLS; i++) begin
      age = $realtime - poll_ns[i];
      if (i < poll_count && age > 300.0 && age < 1700.0 && $realtime - radio_change_ns > 3000.0
          && poll_value[i][2] !== (inject == 24 ? 1'b0 : 1'b1))
        fail($sformatf("STATUS %08h read %0.0f ns before the first tag of a search: search_busy clear",
                       poll_value[i], age));
    end
  endfunction

  initial begin : busy_poll
    logic [31:0] value;
    realtime     start_ns;
    wait (setup_done);
    forever begin
      repeat (150)
        @(posedge hclk);
      if (!status_watch_on || bus_busy || !radio_normal)
        continue;
      start_ns = $realtime;
      ahb_read(ADDR_STATUS, value);
      poll_ns[poll_count % POLLS]    = start_ns;
      poll_value[poll_count % POLLS] = value;
      poll_count++;
    end
  end

  // ====================================================================
  // Start-up and end of run
  // ====================================================================

  // Both resets from time 0, then the strobe that fixes the clk_qtr phase
  task automatic power_up(int bus_reset_cycles);
    fork
      bus_reset(bus_reset_cycles);
    join_none
    repeat (24)
      @(negedge clk_root);
    do
      @(negedge clk_root);
    while (count != 2'd0);
    cycle        = -1;
    div_sync     = 1'b1;
    strobe_loads = 1'b1;
    @(negedge clk_root);
    div_sync     = 1'b0;
    strobe_loads = 1'b0;
    wait_cycle(6);
    checks_on = 1'b1;
  endtask

  // Releases rst_n so that the first sample taken is instant 0, stream
  // `stream`, and presents the case from there
  task automatic first_pass(int stream, int last, int expected_tags, int margin = 24);
    int release_cycle;
    start_pass(cycle + margin, last, expected_tags);
    release_cycle = cycle_of(0, stream) - PASS_DELAY;
    wait_cycle(release_cycle);
    #(mid_offset());
    rst_n = 1'b1;
  endtask

  // Waits for the pass to end and for the latency bound of its last tag, or
  // of every presented one where none is expected
  task automatic finish_pass();
    realtime deadline;
    int      ltf;
    wait_pass();
    deadline = $realtime + 200.0;
    if (tags_expected == 0)
      for (int i = 0; i < tag_total; i++) begin
        ltf = int'(tag_mem[i][39:8]);
        if (ltf < MAX_INSTANTS && presented[ltf] && present_ns[ltf] + TAG_LIMIT_NS + 300.0 > deadline)
          deadline = present_ns[ltf] + TAG_LIMIT_NS + 300.0;
      end
    if (tags_expected > 0) begin
      ltf = int'(tag_mem[tags_expected - 1][39:8]);
      if (ltf < MAX_INSTANTS && presented[ltf] && present_ns[ltf] + TAG_LIMIT_NS + 300.0 > deadline)
        deadline = present_ns[ltf] + TAG_LIMIT_NS + 300.0;
    end
    while ($realtime < deadline && tag_index < tags_expected)
      @(qtr_tick);
    repeat (60)
      @(qtr_tick);
    if (tag_index != tags_expected + (inject == 4 ? 1 : 0))
      fail($sformatf("%0d tags seen, %0d expected", tag_index, tags_expected));
  endtask

  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] track;
    status_watch_on = 1'b0;
    repeat (60)
      @(posedge hclk);
    status_check();
    config_readback();
    ahb_read(ADDR_STATUS, status);
    if (radio_normal && status[2] !== (inject == 23 ? 1'b1 : 1'b0))
      fail($sformatf("STATUS %08h: search_busy set with the stimulus ended", status));

    // A new track_depth must reach the radio and clear the tracker
    if (radio_normal && tags_since_reset > 0) begin
      track = shadow[4];
      track[6:0] = depth_of(track) == 8 ? 7'd12 : 7'd8;
      ahb_write(ADDR_TRACK_CFG, track);
      repeat (60)
        @(posedge hclk);
      status_check();
    end
  endtask

  task automatic report();
    int measured;
    int candidates;
    measured = 0;
    candidates  = 0;
    for (int delay = 1; delay <= 8; delay++)
      if (delay_match[delay]) begin
        measured = delay;
        candidates++;
      end
    if (delay_samples < 100 || candidates != 1)
      fail($sformatf("pass-through delay not measured (%0d cycles, %0d candidates)",
                     delay_samples, candidates));
    else if (measured != (inject == 10 ? PASS_DELAY + 1 : PASS_DELAY))
      fail($sformatf("pass-through delay is %0d clk_qtr cycles", measured));
    $display("Checked %0d clk_qtr cycles, %0d status snapshots, %0d exact LAST_SEARCH reads",
             checked_cycles, status_checks, last_search_checks);
    if (drops_read >= 0)
      $display("FIGURE drops %0d", drops_read);
    $display("FIGURE passthrough_qtr_cycles %0d", measured);
    $display("FIGURE search_cycles %0d", search_cycles_max);
    $display("FIGURE tag_latency_ns %0.1f", latency_max);
    if (four_antenna_tags >= 0)
      $display("FIGURE four_antenna_detected %0d", four_antenna_tags);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  bit actions_done = 1'b1;

  // Stream of instant 0 that the case's opening radio reset releases at
  function automatic int first_stream();
    int          entry, instant;
    logic [7:0]  action;
    logic [31:0] arg1, arg2;
    entry = first_reset_entry();
    if (entry < 0)
      return 0;
    action_fields(entry, instant, action, arg1, arg2);
    return int'(arg1);
  endfunction

  function automatic int first_bus_cycles();
    int          instant;
    logic [7:0]  action;
    logic [31:0] arg1, arg2;
    for (int i = 0; i < action_count; i++) begin
      action_fields(i, instant, action, arg1, arg2);
      if (instant == 0 && action == ACTION_BUS_RESET && arg2 > 8)
        return int'(arg2);
    end
    return 10;
  endfunction

  // The loaded case from the release of rst_n to its last tag
  task automatic run_case(int margin);
    status_watch_on = 1'b1;
    fork
      first_pass(first_stream(), instant_count - 1, tag_total, margin);
    join_none
    #1;
    run_radio_resets();
    actions_done = 1'b0;
    fork
      begin
        run_bus_actions();
        actions_done = 1'b1;
      end
    join_none
    if (test_name == "div_sync")
      fork
        strobes_in_traffic();
      join_none
    finish_pass();
  endtask

  // Both resets between two cases, with the strobe inside the radio reset
  task automatic case_reset();
    int fall;
    repeat (rand_range(8, 40))
      @(qtr_tick);
    fall = cycle + 1;
    wait_cycle(fall);
    #(mid_offset());
    rst_n = 1'b0;
    fork
      bus_reset(first_bus_cycles());
    join_none
    wait_cycle(fall + 2);
    strobe(0, 1'b1);
  endtask

  // Cases in turn, each ended by the end-of-run checks
  task automatic test_cases();
    foreach (case_names[number]) begin
      if (number == 0) begin
        power_up(first_bus_cycles());
        if (test_name == "div_sync")
          strobe(rand_range(1, 3), 1'b1);
      end else begin
        load_case(case_names[number]);
        case_reset();
      end
      run_case(number == 0 ? 24 : 12);
      if (case_name == "four_antenna")
        four_antenna_tags = tag_index;
      wait (actions_done);
      if (number < case_names.size() - 1)
        final_checks();
    end
  endtask

  // Agreeing, disagreeing and again agreeing strobes in traffic
  task automatic strobes_in_traffic();
    logic [31:0] status;
    int          step;
    step = instant_count / 4;
    wait_cycle(pass_base + instant_start(step));
    strobe(0, 1'b0);
    repeat (80)
      @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS %08h: sync_mismatch set by an agreeing strobe", status));
    wait_cycle(pass_base + instant_start(2 * step));
    strobe(rand_range(1, 3), 1'b0);
    repeat (80)
      @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %08h: sync_mismatch not set by a disagreeing strobe", status));
    wait_cycle(pass_base + instant_start(3 * step));
    strobe(0, 1'b0);
    repeat (80)
      @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %08h: sync_mismatch cleared without a radio reset", status));
  endtask

  // After the case, a radio reset that moves the phase; the ports must
  // follow it and the mismatch bit must clear
  task automatic test_div_sync_tail();
    logic [31:0] status;
    int          shift;
    int          release_cycle;
    shift = rand_range(1, 3);
    release_cycle = cycle + 30;
    $display("Radio reset with phase shift %0d after the case", shift);
    radio_reset(cycle + 2, release_cycle, random_offset(), shift);
    start_pass(release_cycle + PASS_DELAY, 60, 0);
    wait_pass();
    repeat (20)
      @(qtr_tick);
    ahb_read(ADDR_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("STATUS %08h after the phase change: cfg_loaded 1, sync_mismatch 0 expected",
                     status));
  endtask

  // Register map, reset values, masks, sizes, ordering and bus resets
  task automatic register_map();
    int          id;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h100, 12'h400, 12'h7FC,
                                  12'hFFC};

    // A write and a read in the first cycle after the minimum bus reset
    bus_acquire();
    bus_reset_hold(8);
    bus_write_phase(ADDR_LTF_CFG, 32'hFFFF_F2A5);
    bus_read_phase(ADDR_LTF_CFG, id);
    bus_flush();
    if (read_log[id & 255] !== 32'h0000_02A5)
      fail($sformatf("LTF_CFG written in the first cycle after hresetn reads %08h",
                     read_log[id & 255]));
    bus_reset_hold(8);
    bus_read_phase(ADDR_LTF_CFG, id);
    bus_flush();
    if (read_log[id & 255] !== CFG_RESET[2])
      fail($sformatf("LTF_CFG read in the first cycle after hresetn returned %08h",
                     read_log[id & 255]));
    bus_release();

    // Reset values
    config_readback();

    // Masks: ones, zeros and random values in back-to-back write and read
    bus_acquire();
    for (int i = 0; i < 6; i++) begin
      bus_write_phase(12'(4 * i), 32'hFFFF_FFFF);
      bus_read_phase(12'(4 * i), id);
      bus_write_phase(12'(4 * i), 32'h0000_0000);
      bus_read_phase(12'(4 * i), id);
      repeat (3) begin
        bus_write_phase(12'(4 * i), rand32());
        bus_read_phase(12'(4 * i), id);
      end
    end
    bus_flush();

    // Every size and byte offset writes the whole word
    for (int size = 0; size < 3; size++)
      for (int offset = 0; offset < 4; offset++)
        for (int i = 1; i < 6; i++) begin
          bus_write_phase(12'(4 * i + offset), rand32(), 3'(size));
          bus_read_phase(12'(4 * i + 3 - offset), id);
        end
    bus_flush();

    // Read-only and unmapped registers ignore writes
    for (int i = 0; i < 5; i++) begin
      bus_write_phase(ADDR_STATUS + 12'(4 * i), rand32());
      bus_read_phase(ADDR_STATUS + 12'(4 * i), id);
    end
    bus_write_phase(ADDR_ID, rand32());
    bus_read_phase(ADDR_ID, id);
    foreach (unmapped[i]) begin
      bus_write_phase(unmapped[i], rand32());
      bus_read_phase(unmapped[i], id);
    end
    repeat (8) begin
      bus_write_phase(random_unmapped(), rand32());
      bus_read_phase(random_unmapped(), id);
    end
    bus_flush();

    // Writes back to back, then reads back to back
    for (int i = 1; i < 6; i++)
      bus_write_phase(12'(4 * i), rand32());
    for (int i = 5; i >= 0; i--)
      bus_read_phase(12'(4 * i), id);
    bus_flush();

    // No transfer without hready, hsel or a NONSEQ/SEQ transfer type
    bus_cycle(1'b1, TRANS_NONSEQ, 1'b1, ADDR_LTF_CFG, 3'd2, 1'b0, 32'h0000_0111, 0);
    bus_cycle(1'b1, TRANS_NONSEQ, 1'b1, ADDR_LTF_CFG, 3'd2, 1'b1, 32'h0000_0222, 0);
    bus_cycle(1'b0, TRANS_NONSEQ, 1'b1, ADDR_LTF_CFG, 3'd2, 1'b1, 32'h0000_0333, 0);
    bus_cycle(1'b1, TRANS_IDLE,   1'b1, ADDR_LTF_CFG, 3'd2, 1'b1, 32'h0000_0044, 0);
    bus_cycle(1'b1, TRANS_BUSY,   1'b1, ADDR_LTF_CFG, 3'd2, 1'b1, 32'h0000_0055, 0);
    next_read_id++;
    bus_cycle(1'b1, TRANS_NONSEQ, 1'b0, ADDR_LTF_CFG, 3'd2, 1'b0, 32'd0, next_read_id);
    bus_cycle(1'b1, TRANS_SEQ,    1'b0, ADDR_LTF_CFG, 3'd2, 1'b1, 32'd0, next_read_id);
    bus_cycle(1'b1, TRANS_SEQ,    1'b1, ADDR_CTRL,    3'd2, 1'b1, 32'h0000_0000, 0);
    bus_read_phase(ADDR_CTRL, id);
    bus_cycle(1'b1, TRANS_SEQ,    1'b1, ADDR_CTRL,    3'd2, 1'b1, 32'h0000_0001, 0);
    bus_read_phase(ADDR_CTRL, id);
    bus_flush();
    if (read_log[next_read_id & 255] !== 32'h0000_0001)
      fail($sformatf("CTRL reads %08h after the last write", read_log[next_read_id & 255]));

    // Transfers during hresetn are ignored
    bus_reset_hold(8);
    release_pending = 1'b0;
    for (int i = 1; i < 6; i++) begin
      bus_cycle(1'b1, TRANS_NONSEQ, 1'b1, 12'(4 * i), 3'd2, 1'b1, rand32(), 0);
      bus_cycle(1'b1, TRANS_NONSEQ, 1'b0, 12'(4 * i), 3'd2, 1'b1, 32'd0, 0);
    end
    bus_idle();
    release_pending = 1'b1;
    bus_idle();
    bus_release();
    config_readback();

    // Status registers of the radio side, still in reset
    status_check();
  endtask

  // A set that would stop detection, written back to back and replaced a
  // few cycles later while its transfer is still running. The radio must
  // end on the last writes.
  task automatic withdrawn_writes();
    logic [31:0] ctrl, ltf;
    ctrl = shadow[0];
    ltf  = shadow[2];
    $display("Suppressing set written and withdrawn in one transfer");
    bus_acquire();
    bus_write_phase(ADDR_LTF_CFG, 32'h0000_03FF);
    bus_write_phase(ADDR_CTRL, 32'h0000_0000);
    repeat (rand_range(0, 6))
      bus_idle();
    bus_write_phase(ADDR_CTRL, ctrl);
    bus_write_phase(ADDR_LTF_CFG, ltf);
    bus_flush();
    bus_release();
    config_readback();
  endtask

  task automatic test_ahb();
    power_up(10);
    register_map();

    // The case runs with its own writes. Rewrites of the same values and
    // hresetn alone must leave detection untouched.
    status_watch_on = 1'b1;
    fork
      first_pass(0, instant_count - 1, tag_total);
    join_none
    #1;
    fork
      run_bus_actions();
    join_none
    fork
      begin
        wait_cycle(pass_base + instant_start(quiet_instant(instant_count / 4, instant_count / 2)));
        withdrawn_writes();
        for (int i = 0; i < 5; i++)
          ahb_write(12'(4 * i + 4), shadow[i], 3'(rand_range(0, 2)));
        ahb_write(ADDR_ID, rand32());
        ahb_write(ADDR_TAGS, rand32());
        ahb_write(12'h040, rand32());
        config_readback();

        // The reset values must reach the radio, and the case's own set is
        // written again at once, away from every L-LTF
        wait_cycle(pass_base + instant_start(quiet_instant(instant_count / 2, instant_count - 80)));
        $display("hresetn alone in traffic");
        bus_reset(8);
        config_readback();
        case_writes();
        repeat (40)
          @(posedge hclk);
        status_check();
      end
    join_none
    finish_pass();
  endtask

  // ====================================================================
  // Reset combinations
  // ====================================================================

  int combo_last = 0;
  int combo_tags = 0;

  // One replay of the case's opening up to its first search, or of the whole
  // case where no tag is expected. Modes of the
  // reset that starts it: 0 rst_n alone, 1 rst_n and hresetn together, 2
  // rst_n `offset` hclk cycles after the data phase of a write, so that it
  // falls into the configuration transfer.
  task automatic combo_pass(string label, int mode, bit detect, bit programmed,
                            bit bus_in_warmup = 1'b0, logic [11:0] addr = 12'h000,
                            logic [31:0] data = 32'd0, int offset = 0);
    real offset_ns;
    int  fall;
    int  last;
    repeat (rand_range(8, 60))
      @(qtr_tick);
    $display("Pass %s: detection %sexpected", label, choose(detect, "", "not "));
    last = detect ? combo_last : instant_count - 1;
    if (mode == 2) begin
      combo_fall(addr, data, offset, fall);
      start_pass(fall + 9 + PASS_DELAY, last, detect ? combo_tags : 0);
      combo_release(fall, 9);
    end else begin
      offset_ns = random_offset();
      fall      = cycle + 1;
      if (mode == 1)
        fork
          begin
            wait_cycle(fall);
            #(offset_ns);
            bus_reset(8);
          end
        join_none
      start_pass(fall + 8 + PASS_DELAY, last, detect ? combo_tags : 0);
      radio_reset(fall, fall + 8, offset_ns, 0);
    end
    if (bus_in_warmup)
      fork
        begin
          wait_cycle(pass_base + instant_start(rand_range(20, 150)));
          $display("hresetn alone in the warm-up");
          bus_reset(8);
          config_readback();
          case_writes();
        end
      join_none
    else if (programmed)
      fork
        begin
          wait_cycle(pass_base + instant_start(13));
          case_writes();
        end
      join_none
    finish_pass();
    status_check();
    config_readback();
  endtask

  // rst_n falls at the first root falling edge after `offset` hclk cycles
  // and a random fraction of one, counted from the end of the write
  task automatic combo_fall(logic [11:0] addr, logic [31:0] data, int offset, output int fall);
    real extra_ns;
    extra_ns = (rand32() % 1000) / 1000.0 * hclk_period();
    ahb_write(addr, data);
    repeat (offset)
      @(posedge hclk);
    #(extra_ns);
    @(negedge clk_root);
    rst_n = 1'b0;
    fall  = cycle;
  endtask

  // The fall may lie anywhere in its cycle, so the release waits `length`
  // cycles to keep the minimum low time
  task automatic combo_release(int fall, int length);
    wait_cycle(fall + 3);
    strobe(0, 1'b1);
    wait_cycle(fall + length);
    #(mid_offset());
    rst_n = 1'b1;
  endtask

  // The instant in low..high farthest from the end of every tag's L-LTF
  function automatic int quiet_instant(int low, int high);
    int best, best_distance, distance, ltf;
    best          = low;
    best_distance = -1;
    for (int instant = low; instant <= high; instant++) begin
      distance = 100000;
      for (int i = 0; i < tag_total; i++) begin
        ltf = int'(tag_mem[i][39:8]);
        if ((ltf > instant ? ltf - instant : instant - ltf) < distance)
          distance = ltf > instant ? ltf - instant : instant - ltf;
      end
      if (distance > best_distance) begin
        best          = instant;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // The case's own register writes, at once
  task automatic case_writes();
    int          instant;
    logic [7:0]  action;
    logic [31:0] arg1, arg2;
    for (int i = 0; i < action_count; i++) begin
      action_fields(i, instant, action, arg1, arg2);
      if (action == ACTION_WRITE)
        ahb_write(12'(arg1), arg2);
    end
    config_readback();
  endtask

  task automatic test_reset_combo();
    logic [31:0] status;
    logic [31:0] value;
    int          points;
    int          fall;
    logic [31:0] threshold;

    if (tag_total < 1) begin
      fail("the case has no tag to show detection");
      return;
    end
    combo_tags = 0;
    for (int i = 0; i < tag_total; i++)
      if (tag_mem[i][39:8] == tag_mem[0][39:8])
        combo_tags++;
    combo_last = int'(tag_mem[0][39:8]) + 10;
    if (combo_last >= instant_count)
      combo_last = instant_count - 1;
    if (!$value$plusargs("sweep=%d", points))
      points = 14;

    power_up(10);
    status_watch_on = 1'b0;

    combo_pass("together", 1, 1'b1, 1'b1);
    threshold = shadow[2];
    combo_pass("threshold in transfer", 2, 1'b0, 1'b0, 1'b0, ADDR_LTF_CFG, 32'h0000_03FF,
               rand_range(0, 12));
    ahb_write(ADDR_LTF_CFG, threshold);

    // rst_n in every cycle of a transfer; a set must be loaded each time
    for (int offset = 0; offset < points; offset++) begin
      value = (offset % 2 == 0 || offset == points - 1) ? 32'h0000_0000 : 32'h0000_0001;
      combo_fall(ADDR_CTRL, value, offset, fall);
      combo_release(fall, 9);
      repeat (300)
        @(posedge hclk);
      ahb_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS %08h: no set loaded after rst_n in transfer cycle %0d", status,
                       offset));
    end
    config_readback();

    combo_pass("disabled by the sweep", 0, 1'b0, 1'b0);
    combo_pass("enabled in transfer", 2, 1'b1, 1'b0, 1'b0, ADDR_CTRL, 32'h0000_0001,
               rand_range(0, 12));
    ahb_write(ADDR_CTRL, 32'h0000_0000);
    combo_pass("enabled by hresetn", 0, 1'b1, 1'b0, 1'b1);
    combo_bus_held();
  endtask

  // A short hresetn and one write of enable 0 in the warm-up, then hresetn
  // held low from long before the first L-LTF until the replay's tags are
  // out. The write leaves the transfer toggle at its reset value, so only
  // the bus-reset level can give the radio side the reset values back.
  task automatic combo_bus_held();
    real offset_ns;
    int  fall;
    repeat (rand_range(8, 60))
      @(qtr_tick);
    $display("Pass with enable written 0, then a long hresetn: detection expected");
    offset_ns = random_offset();
    fall      = cycle + 1;
    start_pass(fall + 8 + PASS_DELAY, combo_last, combo_tags);
    fork
      begin
        wait_cycle(pass_base + instant_start(20));
        bus_reset(8);
        repeat (40)
          @(posedge hclk);
        ahb_write(ADDR_CTRL, 32'h0000_0000);
        wait_cycle(pass_base + instant_start(120));
        bus_acquire();
        bus_reset_hold(8);
      end
    join_none
    radio_reset(fall, fall + 8, offset_ns, 0);
    finish_pass();
    bus_idle();
    bus_release();
    repeat (60)
      @(posedge hclk);
    status_check();
    config_readback();
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    setup();
    foreach (shadow[i])
      shadow[i] = CFG_RESET[i];
    foreach (delay_match[i])
      delay_match[i] = 1'b1;
    foreach (pipe[i])
      pipe[i] = '0;
    all_flagged        = 1'b1;
    count              = 2'd0;
    load_pending       = 1'b0;
    cycle              = -1000;
    radio_change_ns    = 0.0;
    mismatch_change_ns = 0.0;
    track_change_ns    = 0.0;
    last_tag_ns        = -1.0e6;
    setup_done         = 1'b1;

    case (test_name)
      "ahb":         test_ahb();
      "reset_combo": test_reset_combo();
      default:       test_cases();
    endcase
    if (test_name == "div_sync")
      test_div_sync_tail();
    final_checks();
    report();
  end

endmodule

`undef BWDET_LANE
