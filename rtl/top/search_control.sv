// ======================================================================
// search_control.sv
// Triggers, hold slot and round sequencer of the search
// ======================================================================

module search_control (
  input  logic              clk_root,
  input  logic              radio_rst_n,

  input  logic [15:0]       event_valid,
  input  logic [16*8-1:0]   event_time,
  input  logic [7:0]        now_index,

  input  logic              slot_next,
  input  logic              search_done,

  output logic              read_enable,
  output logic [7:0]        read_address,
  output logic              read_step,
  output logic [3:0]        read_round,

  output logic [7:0]        config_write,
  output logic              config_parity,
  output logic              config_swap,
  output logic [2:0]        config_delay,

  output logic              cfo_clear,
  output logic              cfo_step,
  output logic [4:0]        cfo_window,

  output logic              search_start,
  output logic              round_end,
  output logic [3:0]        round_end_index,
  output logic [15:0]       search_mask,
  output logic [16*3-1:0]   search_offset,
  output logic [7:0]        search_tlast,

  output logic              search_busy,
  output logic [15:0]       drop_count,
  output logic [15:0]       search_count,
  output logic [11:0]       last_search_cycles
);

  // ------------------------------------------------------------------
  // Event batches
  // ------------------------------------------------------------------
  // The events of one cycle form a batch that is taken in ascending order
  // of subchannel, one event per cycle. A second batch waits behind it.
  // Events that arrive while both are taken join the waiting batch.

  logic [15:0]      batch_now;
  logic [15:0]      batch_next;
  logic [15:0][7:0] batch_time;
  logic [15:0]      pick;
  logic [15:0]      batch_rest;
  logic [7:0]       pick_time;
  logic [3:0]       pick_index;
  logic             have_event;

  assign pick       = batch_now & (~batch_now + 16'd1);
  assign batch_rest = batch_now & ~pick;
  assign have_event = |batch_now;

  always_comb begin
    pick_time  = '0;
    pick_index = '0;
    for (int s = 0; s < 16; s++) begin
      if (pick[s]) begin
        pick_time  = batch_time[s];
        pick_index = 4'(s);
      end
    end
  end

  always_ff @(posedge clk_root) begin
    for (int s = 0; s < 16; s++) begin
      if (event_valid[s]) begin
        batch_time[s] <= event_time[8*s +: 8];
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      batch_now  <= '0;
      batch_next <= '0;
    end else if (batch_rest != 16'd0) begin
      batch_now  <= batch_rest;
      batch_next <= batch_next | event_valid;
    end else if (batch_next != 16'd0) begin
      batch_now  <= batch_next;
      batch_next <= event_valid;
    end else begin
      batch_now  <= event_valid;
      batch_next <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Trigger formation
  // ------------------------------------------------------------------
  // The close at now = t0 + 9 is taken before the event of the same
  // cycle, which then opens the next trigger.

  logic             trigger_open;
  logic [7:0]       trigger_t0;
  logic [2:0]       trigger_span;
  logic [15:0]      trigger_mask;
  logic [15:0][2:0] trigger_offset;
  logic [7:0]       now_last;
  logic             time_close;
  logic             still_open;
  logic [7:0]       event_offset;
  logic             event_joins;
  logic             event_opens;
  logic             trigger_closes;

  assign time_close     = trigger_open && now_index != now_last && now_index == trigger_t0 + 8'd9;
  assign still_open     = trigger_open && !time_close;
  assign event_offset   = pick_time - trigger_t0;
  assign event_joins    = have_event && still_open && event_offset <= 8'd4;
  assign event_opens    = have_event && !event_joins;
  assign trigger_closes = time_close || (have_event && still_open && !event_joins);

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      trigger_open <= 1'b0;
      now_last     <= '0;
    end else begin
      now_last <= now_index;
      if (event_opens) begin
        trigger_open <= 1'b1;
      end else if (time_close) begin
        trigger_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (event_opens) begin
      trigger_t0     <= pick_time;
      trigger_span   <= '0;
      trigger_mask   <= pick;
      trigger_offset <= '0;
    end else if (event_joins) begin
      trigger_mask[pick_index]   <= 1'b1;
      trigger_offset[pick_index] <= event_offset[2:0];
      if (event_offset[2:0] > trigger_span) begin
        trigger_span <= event_offset[2:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Hold slot and search start
  // ------------------------------------------------------------------
  logic             hold_full;
  logic [7:0]       hold_t0;
  logic [2:0]       hold_span;
  logic [15:0]      hold_mask;
  logic [15:0][2:0] hold_offset;
  logic             search_free;
  logic             start_hold;
  logic             start_trigger;
  logic             take_hold;
  logic             start;
  logic [7:0]       search_t0;
  logic [2:0]       search_span;
  logic [15:0][2:0] offset_of;

  assign search_free   = !search_busy || search_done;
  assign start_hold    = search_free && hold_full;
  assign start_trigger = search_free && !hold_full && trigger_closes;
  assign take_hold     = trigger_closes && !start_trigger && (!hold_full || search_free);
  assign start         = start_hold || start_trigger;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      hold_full    <= 1'b0;
      search_busy  <= 1'b0;
      search_start <= 1'b0;
      drop_count   <= '0;
    end else begin
      search_start <= start;
      if (take_hold) begin
        hold_full <= 1'b1;
      end else if (start_hold) begin
        hold_full <= 1'b0;
      end
      if (start) begin
        search_busy <= 1'b1;
      end else if (search_done) begin
        search_busy <= 1'b0;
      end
      if (trigger_closes && !start_trigger && !take_hold) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (take_hold) begin
      hold_t0     <= trigger_t0;
      hold_span   <= trigger_span;
      hold_mask   <= trigger_mask;
      hold_offset <= trigger_offset;
    end
    if (start_hold) begin
      search_t0   <= hold_t0;
      search_span <= hold_span;
      search_mask <= hold_mask;
      offset_of   <= hold_offset;
    end else if (start_trigger) begin
      search_t0   <= trigger_t0;
      search_span <= trigger_span;
      search_mask <= trigger_mask;
      offset_of   <= trigger_offset;
    end
  end

  assign search_tlast  = search_t0 + 8'(search_span);
  assign search_offset = offset_of;

  // ------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------
  logic [11:0] search_cycles;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      search_cycles      <= '0;
      search_count       <= '0;
      last_search_cycles <= '0;
    end else begin
      if (start) begin
        search_cycles <= 12'd1;
      end else if (search_cycles != 12'hFFF) begin
        search_cycles <= search_cycles + 12'd1;
      end
      if (search_done) begin
        search_count       <= search_count + 16'd1;
        last_search_cycles <= search_cycles;
      end
    end
  end

  // ------------------------------------------------------------------
  // Round sequencer
  // ------------------------------------------------------------------
  // Round r reads ws = t0 - 129 to we = tlast + 2, skipping write slots.
  // Round 15 is the flush: ten steps without a read push the last
  // round's words through the pair units.

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    READ,
    FLUSH,
    DRAIN
  } phase_t;

  localparam logic [7:0] FLUSH_STEPS = 8'd10;

  phase_t     phase;
  logic [3:0] round;
  logic [7:0] step_index;
  logic [7:0] round_last;
  logic       launch;
  logic       config_busy;
  logic       config_start;
  logic [3:0] config_round;

  assign round_last = 8'd131 + 8'(search_span);
  assign launch     = (phase == READ || phase == FLUSH) && !slot_next;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      phase      <= IDLE;
      round      <= '0;
      step_index <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          round      <= '0;
          step_index <= '0;
          if (!config_busy) begin
            phase <= READ;
          end
        end
        READ: begin
          if (launch) begin
            if (step_index == round_last) begin
              step_index <= '0;
              round      <= round + 4'd1;
              if (round == 4'd14) begin
                phase <= FLUSH;
              end
            end else begin
              step_index <= step_index + 8'd1;
            end
          end
        end
        FLUSH: begin
          if (launch) begin
            step_index <= step_index + 8'd1;
            if (step_index == FLUSH_STEPS - 8'd1) begin
              phase <= DRAIN;
            end
          end
        end
        default: begin
          if (start) begin
            phase <= PREPARE;
          end else if (search_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // launched step, seen by the SRAMs in the next cycle
  logic [7:0] read_index;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      read_enable <= 1'b0;
      read_step   <= 1'b0;
      read_round  <= 4'd15;
      read_index  <= '0;
    end else begin
      read_enable <= launch && phase == READ;
      read_step   <= launch;
      read_round  <= (phase == READ) ? round : 4'd15;
      read_index  <= step_index;
    end
  end

  always_ff @(posedge clk_root) begin
    read_address <= search_t0 + 8'd127 + step_index;
  end

  // ------------------------------------------------------------------
  // CFO window, aligned with the read data
  // ------------------------------------------------------------------
  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      cfo_clear  <= 1'b0;
      cfo_step   <= 1'b0;
      cfo_window <= '0;
    end else begin
      cfo_clear <= start;
      cfo_step  <= read_enable && read_round == 4'd0;
      for (int k = 0; k < 5; k++) begin
        cfo_window[k] <= read_index >= 8'(66 + k) && read_index <= 8'(129 + k);
      end
    end
  end

  // ------------------------------------------------------------------
  // Round ends
  // ------------------------------------------------------------------
  // A unit has its verdicts on round r by step 7 of round r + 1, five
  // cycles after that step is launched. The end is signalled six cycles
  // after step 8 is launched.

  logic [5:0] end_delay;
  logic [3:0] end_round;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      end_delay <= '0;
      end_round <= '0;
    end else begin
      end_delay <= {end_delay[4:0], read_step && read_index == 8'd8 && read_round != 4'd0};
      if (read_step && read_index == 8'd8) begin
        end_round <= read_round - 4'd1;
      end
    end
  end

  assign round_end       = end_delay[5];
  assign round_end_index = end_round;

  // ------------------------------------------------------------------
  // Pair offsets of the next round
  // ------------------------------------------------------------------
  // d = time[b] - time[a] for each unit, one unit per cycle, written in
  // the set of the round's parity. Round 0 is prepared before the first
  // read and round r + 1 from step 16 of round r.

  logic [2:0] config_unit;
  logic [4:0] plus;
  logic [4:0] minus;
  logic [3:0] low;
  logic [3:0] high;
  logic [3:0] difference;
  logic       both;

  assign config_start = start || (phase == READ && launch && step_index == 8'd16 && round != 4'd14);

  always_comb begin
    plus  = 5'(config_round) + 5'(config_unit);
    minus = 5'(config_round) + 5'd15 - 5'(config_unit);
    if (plus >= 5'd15) begin
      plus = plus - 5'd15;
    end
    if (minus >= 5'd15) begin
      minus = minus - 5'd15;
    end
    if (config_unit == 3'd0) begin
      low  = config_round;
      high = 4'd15;
    end else if (plus < minus) begin
      low  = plus[3:0];
      high = minus[3:0];
    end else begin
      low  = minus[3:0];
      high = plus[3:0];
    end
  end

  assign both       = search_mask[low] && search_mask[high];
  assign difference = both ? 4'(offset_of[high]) - 4'(offset_of[low]) : 4'd0;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      config_busy  <= 1'b0;
      config_unit  <= '0;
      config_round <= 4'd15;
      config_write <= '0;
    end else begin
      config_write <= '0;
      if (config_start) begin
        config_busy  <= 1'b1;
        config_unit  <= '0;
        config_round <= start ? 4'd0 : round + 4'd1;
      end else if (config_busy) begin
        config_write[config_unit] <= 1'b1;
        config_unit               <= config_unit + 3'd1;
        if (config_unit == 3'd7) begin
          config_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_root) begin
    config_parity <= config_round[0];
    config_swap   <= difference[3];
    config_delay  <= difference[3] ? 3'(4'd0 - difference) : difference[2:0];
  end

endmodule
