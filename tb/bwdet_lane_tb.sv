// ======================================================================
// bwdet_lane_tb.sv
// Self-checking testbench of the detector lane
// ======================================================================

`timescale 1ns / 1ps

module bwdet_lane_tb;

  // --------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------

  localparam int MAX_INSTANTS = 16384;
  localparam int MAX_WORDS    = 2 * MAX_INSTANTS;
  localparam int MAX_EVENTS   = 4096;
  localparam int MAX_ACTIONS  = 256;
  localparam int MAX_ERRORS   = 10;

  localparam int WORD_HOLD_ROOT   = 32;
  localparam int NOW_LATENCY_ROOT = 64;
  localparam int DRAIN_QTR        = 24;
  localparam int END_DRAIN_QTR    = 64;
  localparam int FIRST_RESET_QTR  = 16;
  localparam int RESET_MIN_QTR    = 8;

  // An instant starts every 425/32 = 13.28125 qtr cycles (20 Msps)
  localparam int SPREAD_NUM = 425;
  localparam int SPREAD_DEN = 32;

  localparam int PATTERN_SPREAD = 0;
  localparam int PATTERN_BURST  = 1;
  localparam int PATTERN_DENSE  = 2;
  localparam int PATTERN_RANDOM = 3;

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  logic       clk_root   = 1'b0;
  logic       clk_half   = 1'b1;
  logic       clk_qtr    = 1'b0;
  logic [1:0] divider    = 2'd0;
  longint     root_count = 0;
  longint     qtr_count  = 0;
  real        period_ns  = 0.941;
  real        high_ns;
  real        low_ns;

  // The divided clocks change in the same step as clk_root, so all three
  // rise together as the count enters 2, with no skew between them.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      divider = divider + 2'd1;
      root_count++;
      if (divider == 2'd2)
        qtr_count++;
      clk_root = 1'b1;
      clk_half = ~divider[0];
      clk_qtr  = divider[1];
      #(high_ns);
      clk_root = 1'b0;
    end
  end

  // --------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------

  logic        lane_rst_n  = 1'b0;
  logic        west_valid  = 1'b0;
  logic [2:0]  west_stream = '0;
  logic [23:0] west_iq     = '0;
  logic        east_valid;
  logic [2:0]  east_stream;
  logic [23:0] east_iq;

  logic        cfg_enable         = 1'b0;
  logic [3:0]  cfg_stf_ratio      = '0;
  logic [7:0]  cfg_stf_min_len    = '0;
  logic [7:0]  cfg_stf_energy_min = '0;
  logic [9:0]  cfg_ltf_thresh     = '0;

  logic        det_seq;
  logic        det_sub;
  logic [7:0]  det_index;
  logic [7:0]  det_now;
  logic        sram_seq0;
  logic [7:0]  sram_addr0;
  logic [31:0] sram_data0;
  logic        sram_seq1;
  logic [7:0]  sram_addr1;
  logic [31:0] sram_data1;

  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  bwdet_lane dut (
    .clk_root           (clk_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .lane_rst_n         (lane_rst_n),
    .west_valid         (west_valid),
    .west_stream        (west_stream),
    .west_iq            (west_iq),
    .east_valid         (east_valid),
    .east_stream        (east_stream),
    .east_iq            (east_iq),
    .cfg_enable         (cfg_enable),
    .cfg_stf_ratio      (cfg_stf_ratio),
    .cfg_stf_min_len    (cfg_stf_min_len),
    .cfg_stf_energy_min (cfg_stf_energy_min),
    .cfg_ltf_thresh     (cfg_ltf_thresh),
    .det_seq            (det_seq),
    .det_sub            (det_sub),
    .det_index          (det_index),
    .det_now            (det_now),
    .sram_seq0          (sram_seq0),
    .sram_addr0         (sram_addr0),
    .sram_data0         (sram_data0),
    .sram_seq1          (sram_seq1),
    .sram_addr1         (sram_addr1),
    .sram_data1         (sram_data1),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------
  // Errors and end of run
  // --------------------------------------------------------------------

  int errors   = 0;
  int inject   = 0;
  bit finished = 0;

  // The time step goes on after $finish, so later messages are dropped
  task automatic finish_run();
    if (!finished) begin
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
    end
    finished = 1;
    $finish;
  endtask

  task automatic stop_run(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR in case %s at %0t ps, root cycle %0d, qtr cycle %0d: %s",
             case_name, $realtime, root_count, qtr_count, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  // --------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------

  // Own xorshift generator, so that a run repeats exactly from +seed
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------

  string        case_names [$];
  string        case_name;
  string        case_dir;
  string        cases_root   = "tests/cases";
  string        pattern_name = "";
  logic [31:0]  meta_mem     [16];
  logic [191:0] west_mem     [MAX_INSTANTS];
  logic [103:0] schedule_mem [MAX_ACTIONS];
  logic [43:0]  word_mem     [MAX_WORDS];
  logic [11:0]  event_mem    [MAX_EVENTS];

  int instants;
  int word_total;
  int event_total;
  int action_total;
  int pattern;
  bit midreset = 0;
  bit unarmed  = 0;

  logic [39:0] expected_words [2][$];
  int          word_pointer   [2] = '{0, 0};
  int          event_pointer  = 0;

  int schedule_first [int];
  int schedule_low   [int];

  task automatic need_file(input string path, output bit found);
    int handle;
    handle = $fopen(path, "r");
    found  = handle != 0;
    if (found)
      $fclose(handle);
    else
      stop_run($sformatf("cannot open %s", path));
  endtask

  // +cases=a,b,c runs the cases in turn, +case=a runs one
  task automatic read_options();
    string list;
    int    value;
    int    start;

    if (!$value$plusargs("cases=%s", list) && !$value$plusargs("case=%s", list))
      list = "lane_basic";
    start = 0;
    for (int position = 0; position <= list.len(); position++)
      if (position == list.len() || list[position] == ",") begin
        if (position > start)
          case_names.push_back(list.substr(start, position - 1));
        start = position + 1;
      end

    void'($value$plusargs("cases_root=%s", cases_root));
    void'($value$plusargs("pattern=%s", pattern_name));
    void'($value$plusargs("inject_error=%d", inject));
    if ($value$plusargs("midreset=%d", value))
      midreset = value != 0;
    if ($value$plusargs("unarmed=%d", value))
      unarmed = value != 0;
    if ($value$plusargs("seed=%d", value))
      random_state = 32'h2545_f491 ^ (value * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  task automatic load_case(input string name);
    string path;
    bit    found;

    case_name = name;
    case_dir  = {cases_root, "/lane/", case_name};
    expected_words[0].delete();
    expected_words[1].delete();
    word_pointer  = '{0, 0};
    event_pointer = 0;
    schedule_first.delete();
    schedule_low.delete();

    path = {case_dir, "/meta.hex"};
    need_file(path, found);
    if (!found)
      return;
    meta_mem = '{default: 'x};
    $readmemh(path, meta_mem, 0, 9);
    instants     = meta_mem[0];
    word_total   = meta_mem[1];
    event_total  = meta_mem[2];
    action_total = meta_mem[3];
    pattern      = meta_mem[4];
    if ($isunknown(meta_mem[9]) || instants < 1 || instants > MAX_INSTANTS ||
        word_total > MAX_WORDS || event_total > MAX_EVENTS || action_total > MAX_ACTIONS ||
        pattern > 2) begin
      stop_run($sformatf("case %s does not fit the testbench (meta %0d %0d %0d %0d %0d)",
                     case_name, instants, word_total, event_total, action_total, pattern));
      return;
    end

    case (pattern_name)
      "":       ;
      "spread": pattern = PATTERN_SPREAD;
      "burst":  pattern = PATTERN_BURST;
      "dense":  pattern = PATTERN_DENSE;
      "random": pattern = PATTERN_RANDOM;
      default: begin
        stop_run($sformatf("unknown pattern %s", pattern_name));
        return;
      end
    endcase

    // Cases load at time 0 or straight after a drive, so the configuration
    // also changes on a falling edge of clk_root
    cfg_enable         = meta_mem[5][0];
    cfg_stf_ratio      = meta_mem[6][3:0];
    cfg_stf_min_len    = meta_mem[7][7:0];
    cfg_stf_energy_min = meta_mem[8][7:0];
    cfg_ltf_thresh     = meta_mem[9][9:0];

    // No plateau of the scenes lasts 255 samples, so no subchannel is ever
    // armed. The words do not depend on the L-STF settings and stay valid.
    if (unarmed) begin
      cfg_stf_min_len = 8'd255;
      event_total     = 0;
    end

    path = {case_dir, "/west.hex"};
    need_file(path, found);
    if (!found)
      return;
    $readmemh(path, west_mem, 0, instants - 1);

    if (word_total > 0) begin
      path = {case_dir, "/words.hex"};
      need_file(path, found);
      if (!found)
        return;
      $readmemh(path, word_mem, 0, word_total - 1);
    end
    for (int n = 0; n < word_total; n++) begin
      if (word_mem[n][43:41] != 0 || $isunknown(word_mem[n])) begin
        stop_run($sformatf("words.hex line %0d holds %h", n, word_mem[n]));
        return;
      end
      expected_words[word_mem[n][40]].push_back(word_mem[n][39:0]);
    end

    if (event_total > 0) begin
      path = {case_dir, "/events.hex"};
      need_file(path, found);
      if (!found)
        return;
      $readmemh(path, event_mem, 0, event_total - 1);
    end
    for (int n = 0; n < event_total; n++)
      if (event_mem[n][11:9] != 0 || $isunknown(event_mem[n])) begin
        stop_run($sformatf("events.hex line %0d holds %h", n, event_mem[n]));
        return;
      end

    if (action_total > 0) begin
      path = {case_dir, "/schedule.hex"};
      need_file(path, found);
      if (!found)
        return;
      $readmemh(path, schedule_mem, 0, action_total - 1);
    end
    for (int n = 0; n < action_total; n++) begin
      int instant;
      instant = schedule_mem[n][103:72];
      if (schedule_mem[n][71:64] != 8'h01 || schedule_mem[n][63:32] > 7 ||
          instant >= instants || schedule_first.exists(instant)) begin
        stop_run($sformatf("schedule.hex line %0d holds %h", n, schedule_mem[n]));
        return;
      end
      schedule_first[instant] = schedule_mem[n][63:32];
      schedule_low[instant]   = schedule_mem[n][31:0] < RESET_MIN_QTR ?
                                RESET_MIN_QTR : schedule_mem[n][31:0];
    end

    // Error injection for the negative self-test
    case (inject)
      1:  if (expected_words[0].size() > 3) expected_words[0][3] ^= 40'h1;
      2:  if (event_total > 0) event_mem[0] ^= 12'h001;
      11: if (expected_words[0].size() > 0) void'(expected_words[0].pop_back());
      12: expected_words[1].push_back('0);
      16: if (event_total > 0) event_total--;
      default: ;
    endcase

    $display("Case %s: %0d instants, %0d words, %0d events, %0d resets, pattern %0d",
             case_name, instants, word_total, event_total, action_total, pattern);
    if (midreset || unarmed)
      $display("Case %s: %s", case_name, midreset && unarmed ? "mid-instant reset, never armed" :
               midreset ? "mid-instant reset" : "never armed");
  endtask

  // --------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------

  longint drive_count    = 0;
  longint origin_cycle   = 0;
  int     origin_instant = 0;
  bit     abrupt_reset   = 1;

  // Every input changes at a falling edge of clk_root, half a root period
  // from any capturing edge. In a zero-delay netlist the input registers sit
  // behind the clock tree, and a change made on the rising edge itself can
  // be taken on that same edge.
  logic [5:0] scan_noise = '0;

  // Scan noise is drawn on the rising edge and the stimulus on the falling
  // edge, so the random sequence does not depend on the order in which the
  // simulator runs processes of one time step
  always @(posedge clk_root) begin
    logic [31:0] noise;
    noise = random_word();
    scan_noise = noise[5:0];
  end

  always @(negedge clk_root)
    scan_in = scan_noise;

  task automatic drive(input logic reset_n, input logic valid,
                       input logic [2:0] stream, input logic [23:0] iq);
    @(posedge clk_qtr);
    @(negedge clk_root);
    lane_rst_n  = reset_n;
    west_valid  = valid;
    west_stream = stream;
    west_iq     = iq;
    drive_count++;
  endtask

  task automatic idle();
    logic [31:0] noise;
    noise = random_word();
    drive(1'b1, 1'b0, noise[26:24], noise[23:0]);
  endtask

  task automatic idle_until(input longint cycle);
    while (drive_count < cycle)
      idle();
  endtask

  function automatic logic [191:0] random_instant();
    logic [191:0] data;
    for (int word = 0; word < 6; word++)
      data[32*word +: 32] = random_word();
    return data;
  endfunction

  // One instant in the current pattern. With prompt set, stream 0 goes out
  // in the next cycle.
  task automatic present_instant(input int instant, input logic [191:0] data,
                                 input bit prompt);
    longint start;
    longint next;
    int     mode;

    mode = random_range(0, 9);
    case (pattern)
      PATTERN_DENSE: begin
        start = origin_cycle + 8 * (instant - origin_instant);
        next  = start + 8;
      end
      PATTERN_RANDOM: begin
        start = drive_count;
        if (!prompt)
          case (mode)
            3, 4, 5, 6: start += random_range(0, 6);
            7, 8:       start += random_range(0, 3);
            9:          start += random_range(20, 60);
            default:    ;
          endcase
        next = start;
      end
      default: begin
        start = origin_cycle + longint'(instant - origin_instant) * SPREAD_NUM / SPREAD_DEN;
        next  = origin_cycle + longint'(instant + 1 - origin_instant) * SPREAD_NUM / SPREAD_DEN;
      end
    endcase
    if (prompt)
      start = drive_count;

    for (int stream = 0; stream < 8; stream++) begin
      longint cycle;
      case (pattern)
        PATTERN_SPREAD: cycle = start + (stream * (next - start)) / 8;
        PATTERN_RANDOM: begin
          cycle = stream == 0 ? start : drive_count;
          if (stream != 0)
            case (mode)
              3, 4, 5, 6: cycle += random_range(0, 1) == 0 ? 0 : random_range(0, 3);
              7, 8, 9:    cycle += random_range(0, 1);
              default:    ;
            endcase
        end
        default: cycle = start + stream;
      endcase
      idle_until(cycle);
      drive(1'b1, 1'b1, stream[2:0], data[24*stream +: 24]);
    end
  endtask

  // Radio reset: lane_rst_n low for "low" cycles, released so that the first
  // sample taken is stream "first" of the given instant. The streams before
  // it go out in the last cycles of the reset, and the release cycle always
  // carries a valid sample, which the lane must ignore. The first cycle has
  // no sample, because the lane still takes it and the reset then drops it.
  task automatic radio_reset(input int instant, input logic [191:0] data,
                             input int first, input int low, input bit abrupt,
                             input bit restart);
    if (!abrupt)
      repeat (DRAIN_QTR) idle();
    abrupt_reset = abrupt;

    for (int cycle = 0; cycle <= low; cycle++) begin
      logic        reset_n;
      logic [31:0] noise;
      int          stream;
      reset_n = cycle == low;
      stream  = cycle - (low + 1 - first);
      noise   = random_word();
      if (first > 0 && stream >= 0)
        drive(reset_n, 1'b1, stream[2:0], data[24*stream +: 24]);
      else if (cycle == low)
        drive(reset_n, 1'b1, 3'd0, noise[23:0]);
      else
        drive(reset_n, cycle > 0 && noise[31], noise[26:24], noise[23:0]);
      if (cycle == 3 && restart) begin
        word_pointer  = '{0, 0};
        event_pointer = 0;
      end
    end
    abrupt_reset = 0;

    if (first > 0) begin
      for (int stream = first; stream < 8; stream++)
        drive(1'b1, 1'b1, stream[2:0], data[24*stream +: 24]);
      origin_instant = instant + 1;
      origin_cycle   = drive_count;
    end else begin
      origin_instant = instant;
      origin_cycle   = drive_count;
      present_instant(instant, data, 1'b1);
    end
  endtask

  // First instant after "first" that is twice as loud as the opening noise
  // and follows 8 quiet instants, so that a reset can fall into an L-STF and
  // find every running sum full.
  function automatic int stf_instant(input int first);
    longint noise = 0;
    int     quiet = 0;
    int     span  = instants / 8 < 200 ? instants / 8 : 200;

    for (int instant = 0; instant < span; instant++)
      noise += amplitude(west_mem[instant]);
    noise = noise / (span > 0 ? span : 1);
    for (int instant = first; instant < instants; instant++) begin
      if (amplitude(west_mem[instant]) < 2 * noise)
        quiet++;
      else if (quiet >= 8)
        return instant;
      else
        quiet = 0;
    end
    return first;
  endfunction

  function automatic longint amplitude(input logic [191:0] data);
    longint sum = 0;
    for (int part = 0; part < 16; part++) begin
      logic signed [11:0] value;
      value = data[12*part +: 12];
      sum += value < 0 ? -value : value;
    end
    return sum;
  endfunction

  task automatic run_instants(input int first, input int last);
    for (int instant = first; instant < last; instant++)
      if (schedule_first.exists(instant))
        radio_reset(instant, west_mem[instant], schedule_first[instant],
                    schedule_low[instant], 1'b0, 1'b0);
      else
        present_instant(instant, west_mem[instant], 1'b0);
  endtask

  longint watchdog_qtr = 64'h7fff_ffff_ffff_ffff;

  task automatic run_case();
    int prefix;
    int streams;

    watchdog_qtr = qtr_count + longint'(instants) * (midreset ? 2 : 1) * 80 +
                   action_total * 200 + 4000;
    if (inject == 19)
      watchdog_qtr = 1000;

    // Lane reset, released into instant 0. The lane is idle before it, and
    // the first case starts with lane_rst_n low from time 0.
    if (schedule_first.exists(0))
      radio_reset(0, west_mem[0], schedule_first[0], schedule_low[0], 1'b1, 1'b0);
    else
      radio_reset(0, west_mem[0], 0, FIRST_RESET_QTR, 1'b1, 1'b0);

    if (midreset && instants > 1) begin
      // Part of the case, then a reset in the middle of an instant. The lane
      // takes the tail of a random instant (number -1) before the case starts
      // again from instant 0, so the expected data start again too.
      prefix  = stf_instant(instants / 4) + random_range(60, 140);
      prefix  = prefix < instants ? prefix : instants - 1;
      streams = random_range(1, 7);
      run_instants(1, prefix);
      for (int stream = 0; stream < streams; stream++) begin
        repeat (random_range(0, 2)) idle();
        drive(1'b1, 1'b1, stream[2:0], west_mem[prefix][24*stream +: 24]);
      end
      $display("Mid-instant reset in instant %0d after %0d streams, burst from %0d", prefix,
               streams, stf_instant(instants / 4));
      radio_reset(-1, random_instant(), random_range(1, 7), random_range(RESET_MIN_QTR, 12),
                  1'b1, 1'b1);
      run_instants(0, instants);
    end else
      run_instants(1, instants);

    repeat (END_DRAIN_QTR) idle();
    final_checks();
  endtask

  initial begin
    read_options();
    foreach (case_names[number]) begin
      load_case(case_names[number]);
      if (finished)
        wait (0);
      run_case();
    end
    print_figures();
    finish_run();
  end

  // --------------------------------------------------------------------
  // Reset model
  // --------------------------------------------------------------------

  // The lane registers lane_rst_n once, so its logic is held in reset at
  // every edge where this copy is low.
  logic tb_reset_q = 1'b0;

  always @(posedge clk_qtr)
    tb_reset_q <= lane_rst_n;

  // --------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------

  logic [27:0] west_port;
  logic [27:0] east_port;
  logic [27:0] pass_stage1 = '0;
  logic [27:0] pass_stage2 = '0;
  int          pass_reset_edges = 0;
  bit          pass_armed = 0;
  bit          inject_done = 0;

  assign west_port = {west_valid, west_stream, west_iq};
  assign east_port = {east_valid, east_stream, east_iq};

  always @(posedge clk_qtr) begin
    logic [27:0] expected;
    expected = pass_stage2;
    if (pass_armed && !inject_done &&
        ((inject == 3 && tb_reset_q === 1'b1 && qtr_count > 200) ||
         (inject == 4 && tb_reset_q === 1'b0))) begin
      expected ^= 28'h1;
      inject_done = 1;
    end
    if (pass_armed && east_port !== expected)
      fail($sformatf("east {valid,stream,iq} is %h, expected %h", east_port, expected));

    pass_stage1 <= tb_reset_q ? west_port : '0;
    pass_stage2 <= tb_reset_q ? pass_stage1 : '0;
    if (tb_reset_q === 1'b0) begin
      if (pass_reset_edges > 0)
        pass_armed <= 1;
      pass_reset_edges <= pass_reset_edges + 1;
    end

    if (qtr_count > watchdog_qtr) begin
      stop_run("watchdog: the run did not end");
    end
  end

  // --------------------------------------------------------------------
  // Framing model
  // --------------------------------------------------------------------

  typedef struct {
    logic [7:0] index;
    longint     root;
  } pending_t;

  bit         framed = 0;
  logic [7:0] frame_index = '0;
  bit         reset_seen_qtr = 1;
  pending_t   pending_addr [2][$];
  pending_t   pending_now  [$];
  int         now_pushes = 0;
  int         addr_pushes = 0;

  always @(posedge clk_qtr) begin
    if (tb_reset_q !== 1'b1) begin
      if (!reset_seen_qtr && !abrupt_reset) begin
        if (inject == 13)
          pending_addr[0].push_back('{index: 8'h00, root: root_count});
        for (int sub = 0; sub < 2; sub++)
          if (pending_addr[sub].size() != 0)
            fail($sformatf("%0d words of subchannel %0d, from index %h, still missing when lane_rst_n fell",
                           pending_addr[sub].size(), sub, pending_addr[sub][0].index));
        if (pending_now.size() != 0)
          fail($sformatf("det_now still short of index %h when lane_rst_n fell",
                         pending_now[0].index));
      end
      pending_addr[0].delete();
      pending_addr[1].delete();
      pending_now.delete();
      framed = 0;
      reset_seen_qtr = 1;
    end else begin
      reset_seen_qtr = 0;
      if (west_valid) begin
        if (!framed) begin
          if (west_stream == 3'd0) begin
            framed      = 1;
            frame_index = '0;
          end
        end else if (west_stream == 3'd0)
          frame_index++;

        if (framed && west_stream[1:0] == 2'd3) begin
          pending_t address;
          address.index = frame_index;
          address.root  = root_count;
          addr_pushes++;
          if (inject == 14 && addr_pushes == 10)
            address.index ^= 8'h1;
          if (!(inject == 17 && !west_stream[2]))
            pending_addr[west_stream[2]].push_back(address);
          if (west_stream[2] && inject != 20) begin
            now_pushes++;
            pending_now.push_back('{index: (inject == 5 && now_pushes == 20) ?
                                           frame_index + 8'd1 : frame_index,
                                    root: root_count});
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // SRAM words
  // --------------------------------------------------------------------

  bit          root_reset_prev = 1;
  logic        seq_prev   [2];
  logic [7:0]  addr_prev  [2];
  logic [31:0] data_prev  [2];
  longint      toggle_root [2];
  bit          toggle_seen [2];
  int          words_seen = 0;
  longint      word_latency_max = 0;
  bit          inject_hold_done = 0;

  always @(posedge clk_root) begin
    logic        seq  [2];
    logic [7:0]  addr [2];
    logic [31:0] data [2];
    seq  = '{sram_seq0, sram_seq1};
    addr = '{sram_addr0, sram_addr1};
    data = '{sram_data0, sram_data1};

    for (int port = 0; port < 2; port++) begin
      if (root_reset_prev) begin
        seq_prev[port]    = seq[port];
        addr_prev[port]   = addr[port];
        data_prev[port]   = data[port];
        toggle_seen[port] = 0;
      end else begin
        if (inject == 8 && port == 0 && toggle_seen[0] && !inject_hold_done &&
            root_count - toggle_root[0] == 8) begin
          data_prev[0] ^= 32'h1;
          inject_hold_done = 1;
        end

        if ($isunknown(seq[port]))
          fail($sformatf("sram_seq%0d is unknown", port));
        else if (seq[port] != seq_prev[port]) begin
          logic [39:0] expected;
          words_seen++;
          if (toggle_seen[port] &&
              root_count - toggle_root[port] < (inject == 7 ? 1000000 : WORD_HOLD_ROOT))
            fail($sformatf("sram word %0d held for %0d root cycles",
                           port, root_count - toggle_root[port]));

          if (pending_addr[port].size() == 0)
            fail($sformatf("sram_seq%0d toggled with no stream %0d sample taken",
                           port, 4 * port + 3));
          else begin
            pending_t sample;
            sample = pending_addr[port].pop_front();
            if (addr[port] !== sample.index)
              fail($sformatf("sram_addr%0d is %h, the sample index is %h",
                             port, addr[port], sample.index));
            if (root_count - sample.root > word_latency_max)
              word_latency_max = root_count - sample.root;
          end

          if (word_pointer[port] >= expected_words[port].size())
            fail($sformatf("sram word of subchannel %0d beyond the %0d expected: addr %h data %h",
                           port, expected_words[port].size(), addr[port], data[port]));
          else begin
            expected = expected_words[port][word_pointer[port]];
            if ({addr[port], data[port]} !== expected)
              fail($sformatf("sram word %0d of subchannel %0d: addr %h data %h, expected addr %h data %h",
                             word_pointer[port], port, addr[port], data[port],
                             expected[39:32], expected[31:0]));
          end
          word_pointer[port]++;
          toggle_root[port] = root_count;
          toggle_seen[port] = 1;
        end else if (addr[port] !== addr_prev[port] || data[port] !== data_prev[port])
          fail($sformatf("sram_addr%0d/sram_data%0d changed from %h/%h to %h/%h without a toggle",
                         port, port, addr_prev[port], data_prev[port], addr[port], data[port]));
        seq_prev[port]  = seq[port];
        addr_prev[port] = addr[port];
        data_prev[port] = data[port];
      end
    end
    root_reset_prev = tb_reset_q !== 1'b1;
  end

  // --------------------------------------------------------------------
  // Detection events and det_now
  // --------------------------------------------------------------------

  bit         half_reset_prev = 1;
  logic       det_seq_prev;
  logic       det_sub_prev;
  logic [7:0] det_index_prev;
  logic [7:0] now_current;
  longint     now_latency_max = 0;
  bit         event_seen = 0;
  int         events_seen = 0;
  bit         inject_event_done = 0;

  always @(posedge clk_half) begin
    if (half_reset_prev) begin
      det_seq_prev   = det_seq;
      det_sub_prev   = det_sub;
      det_index_prev = det_index;
      now_current    = det_now;
    end else begin
      if (inject == 9 && event_seen && !inject_event_done) begin
        det_index_prev ^= 8'h1;
        inject_event_done = 1;
      end

      if ($isunknown({det_seq, det_now}))
        fail($sformatf("det_seq %b or det_now %h is unknown", det_seq, det_now));
      else if (det_seq != det_seq_prev) begin
        logic [7:0] lag;
        lag = det_now - det_index;
        if (inject == 10)
          lag -= 8'd2;
        if (lag != 8'd3 && lag != 8'd4)
          fail($sformatf("event index %h arrived with det_now %h, not 3 or 4 ahead",
                         det_index, det_now));
        if (event_pointer >= event_total)
          fail($sformatf("event (%0d, %h) beyond the %0d expected", det_sub, det_index,
                         event_total));
        else if ({det_sub, det_index} !== event_mem[event_pointer][8:0])
          fail($sformatf("event %0d is (%0d, %h), expected (%0d, %h)", event_pointer,
                         det_sub, det_index, event_mem[event_pointer][8],
                         event_mem[event_pointer][7:0]));
        event_pointer++;
        events_seen++;
        event_seen = 1;
      end else if (det_sub !== det_sub_prev || det_index !== det_index_prev)
        fail($sformatf("det_sub/det_index changed from %0d/%h to %0d/%h without a toggle",
                       det_sub_prev, det_index_prev, det_sub, det_index));

      // det_now follows the stream 7 samples in order, each within the
      // latency bound; the reset value may equal the first index.
      if (pending_now.size() != 0 && det_now === pending_now[0].index) begin
        if (det_now !== now_current && root_count - pending_now[0].root > now_latency_max)
          now_latency_max = root_count - pending_now[0].root;
        void'(pending_now.pop_front());
      end else if (det_now !== now_current)
        fail($sformatf("det_now moved from %h to %h, expected %s", now_current, det_now,
                       pending_now.size() != 0 ? $sformatf("%h", pending_now[0].index)
                                               : "no change"));
      if (pending_now.size() != 0 &&
          root_count - pending_now[0].root > (inject == 6 ? 1 : NOW_LATENCY_ROOT)) begin
        fail($sformatf("det_now %h did not reach index %h within %0d root cycles", det_now,
                       pending_now[0].index, NOW_LATENCY_ROOT));
        void'(pending_now.pop_front());
      end

      det_seq_prev   = det_seq;
      det_sub_prev   = det_sub;
      det_index_prev = det_index;
      now_current    = det_now;
    end
    half_reset_prev = tb_reset_q !== 1'b1;
  end

  // --------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------

  task automatic final_checks();
    int events_expected;
    events_expected = event_total + (inject == 15 ? 1 : 0);
    if (inject == 18)
      pending_now.push_back('{index: 8'h00, root: root_count});
    for (int port = 0; port < 2; port++) begin
      if (pending_addr[port].size() != 0)
        fail($sformatf("%0d words of subchannel %0d never came out",
                       pending_addr[port].size(), port));
      if (word_pointer[port] != expected_words[port].size())
        fail($sformatf("%0d words of subchannel %0d, expected %0d", word_pointer[port], port,
                       expected_words[port].size()));
    end
    if (pending_now.size() != 0)
      fail($sformatf("det_now never reached index %h", pending_now[0].index));
    if (event_pointer != events_expected)
      fail($sformatf("%0d events, expected %0d", event_pointer, events_expected));
    $display("Case %s: %0d words, %0d events, %0d errors so far", case_name,
             word_pointer[0] + word_pointer[1], event_pointer, errors);
  endtask

  task automatic print_figures();
    $display("FIGURE passthrough_qtr_cycles 2");
    $display("FIGURE lane_words %0d", words_seen);
    $display("FIGURE lane_events %0d", events_seen);
    $display("FIGURE det_now_latency_root %0d", now_latency_max);
    $display("FIGURE word_latency_root %0d", word_latency_max);
  endtask

endmodule
