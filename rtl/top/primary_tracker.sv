// ----------------------------------------------------------------------
// primary_tracker.sv
// Primary subchannel tracker over recent tags
// ----------------------------------------------------------------------

module primary_tracker (
  input  logic        clk_root,
  input  logic        radio_rst_n,
  input  logic        scan_en,

  input  logic [6:0]  cfg_track_depth,
  input  logic [5:0]  cfg_track_margin,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [15:0] result_occupied,
  input  logic [15:0] result_punctured,
  input  logic [3:0]  result_position,
  input  logic [2:0]  result_bandwidth,
  input  logic        result_legal,
  input  logic [7:0]  result_time,

  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [15:0] entry_occupied,
  output logic [15:0] entry_punctured,
  output logic [3:0]  entry_position,
  output logic [2:0]  entry_bandwidth,
  output logic        entry_legal,
  output logic [7:0]  entry_time,
  output logic [3:0]  entry_primary,
  output logic        entry_primary_in,
  output logic        entry_primary_valid,

  output logic [3:0]  primary,
  output logic        primary_valid
);

  localparam logic [6:0] DEPTH_RESET = 7'd16;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_GROUP,
    STEP_SELECT,
    STEP_DECIDE
  } step_t;

  step_t             step;

  logic [63:0][15:0] history;
  logic [63:0]       insert_here;
  logic              history_clock;
  logic [5:0]        window_start;
  logic [6:0]        track_limit;
  logic [6:0]        depth_seen;
  logic [6:0]        fill;
  logic [6:0]        count [16];

  logic [15:0]       held_occupied;
  logic [15:0]       held_punctured;
  logic [3:0]        held_position;
  logic [2:0]        held_bandwidth;
  logic              held_legal;
  logic [7:0]        held_time;
  logic              window_full;
  logic [15:0]       oldest;

  logic [6:0]        pair_count [8];
  logic [1:0]        pair_index [8];
  logic [6:0]        group_count [4];
  logic [1:0]        group_index [4];
  logic [6:0]        half_count [2];
  logic [3:0]        half_index [2];
  logic [6:0]        top_count;
  logic [3:0]        top_index;
  logic [6:0]        primary_count;

  logic              depth_changed;
  logic              take;
  logic              clear;
  logic              output_free;
  logic              decide;
  logic              move;
  logic [3:0]        next_primary;
  logic [6:0]        clamped_depth;
  logic [7:0]        primary_bound;

  // ==================================================================
  // Control
  // ==================================================================

  // A new track_depth clears the tracker between tags
  assign depth_changed = (cfg_track_depth != depth_seen);
  assign clear         = (step == STEP_IDLE) & depth_changed;
  assign result_ready  = (step == STEP_IDLE) & ~depth_changed;
  assign take          = result_valid & result_ready;
  assign output_free   = ~entry_valid | entry_ready;
  assign decide        = (step == STEP_DECIDE) & output_free;

  always_comb begin
    if (cfg_track_depth == 7'd0) begin
      clamped_depth = 7'd1;
    end
    else if (cfg_track_depth > 7'd64) begin
      clamped_depth = 7'd64;
    end
    else begin
      clamped_depth = cfg_track_depth;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      step <= STEP_IDLE;
    end
    else begin
      case (step)
        STEP_IDLE: begin
          if (take) begin
            step <= STEP_GROUP;
          end
        end
        STEP_GROUP: begin
          step <= STEP_SELECT;
        end
        STEP_SELECT: begin
          step <= STEP_DECIDE;
        end
        STEP_DECIDE: begin
          if (output_free) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // ==================================================================
  // History of occupied bitmaps
  // ==================================================================

  // A shift register with the oldest entry at 63. A new entry goes in at
  // 64 - N, so no read multiplexer is needed. It is not reset because an
  // entry reaches 63 only after it has been written since the last clear.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      insert_here[i] = (window_start == 6'(i));
    end
  end

  clock_gate u_history_gate (
    .clk       (clk_root),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (history_clock)
  );

  // Odd entries hold the complement, so each one loads the next from its
  // inverted output and the chain needs no inverters
  always_ff @(posedge history_clock) begin
    history[0] <= result_occupied;
    for (int i = 1; i < 64; i++) begin
      if (insert_here[i]) begin
        history[i] <= (i % 2 == 1) ? ~result_occupied : result_occupied;
      end
      else begin
        history[i] <= ~history[i-1];
      end
    end
  end

  assign oldest = ~history[63];

  assign window_full = (fill == track_limit);

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      held_occupied  <= 16'd0;
      held_punctured <= 16'd0;
      held_position  <= 4'd0;
      held_bandwidth <= 3'd0;
      held_legal     <= 1'b0;
      held_time      <= 8'd0;
    end
    else if (take) begin
      held_occupied  <= result_occupied;
      held_punctured <= result_punctured;
      held_position  <= result_position;
      held_bandwidth <= result_bandwidth;
      held_legal     <= result_legal;
      held_time      <= result_time;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      depth_seen   <= DEPTH_RESET;
      track_limit  <= DEPTH_RESET;
      window_start <= 6'(7'd64 - DEPTH_RESET);
      fill         <= 7'd0;
    end
    else if (clear) begin
      depth_seen   <= cfg_track_depth;
      track_limit  <= clamped_depth;
      window_start <= 6'(7'd64 - clamped_depth);
      fill         <= 7'd0;
    end
    else if (take && !window_full) begin
      fill <= fill + 7'd1;
    end
  end

  // ==================================================================
  // Per-subchannel counts
  // ==================================================================

  always_ff @(posedge clk_root) begin
    for (int s = 0; s < 16; s++) begin
      if (!radio_rst_n || clear) begin
        count[s] <= 7'd0;
      end
      else if (take) begin
        count[s] <= count[s] + 7'(result_occupied[s]) - 7'(window_full & oldest[s]);
      end
    end
  end

  // ==================================================================
  // Highest count, lowest index on a tie
  // ==================================================================

  // Each comparison takes the higher index only when its count is
  // strictly higher, so a tie goes to the lowest index
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pair_count[2*g]   = count[4*g];
      pair_index[2*g]   = 2'd0;
      pair_count[2*g+1] = count[4*g+2];
      pair_index[2*g+1] = 2'd2;
      if (count[4*g+1] > count[4*g]) begin
        pair_count[2*g] = count[4*g+1];
        pair_index[2*g] = 2'd1;
      end
      if (count[4*g+3] > count[4*g+2]) begin
        pair_count[2*g+1] = count[4*g+3];
        pair_index[2*g+1] = 2'd3;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    for (int g = 0; g < 4; g++) begin
      if (!radio_rst_n) begin
        group_count[g] <= 7'd0;
        group_index[g] <= 2'd0;
      end
      else if (step == STEP_GROUP) begin
        if (pair_count[2*g+1] > pair_count[2*g]) begin
          group_count[g] <= pair_count[2*g+1];
          group_index[g] <= pair_index[2*g+1];
        end
        else begin
          group_count[g] <= pair_count[2*g];
          group_index[g] <= pair_index[2*g];
        end
      end
    end
  end

  always_comb begin
    half_count[0] = group_count[0];
    half_index[0] = {2'd0, group_index[0]};
    half_count[1] = group_count[2];
    half_index[1] = {2'd2, group_index[2]};
    if (group_count[1] > group_count[0]) begin
      half_count[0] = group_count[1];
      half_index[0] = {2'd1, group_index[1]};
    end
    if (group_count[3] > group_count[2]) begin
      half_count[1] = group_count[3];
      half_index[1] = {2'd3, group_index[3]};
    end
  end

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      top_count     <= 7'd0;
      top_index     <= 4'd0;
      primary_count <= 7'd0;
    end
    else if (step == STEP_SELECT) begin
      if (half_count[1] > half_count[0]) begin
        top_count <= half_count[1];
        top_index <= half_index[1];
      end
      else begin
        top_count <= half_count[0];
        top_index <= half_index[0];
      end
      primary_count <= count[primary];
    end
  end

  // ==================================================================
  // Primary rules
  // ==================================================================

  // Rules 2 and 3 both move to the highest count. A count equal to fill
  // is the highest, and if any count beats the margin the highest does.
  assign primary_bound = {1'b0, primary_count} + {2'b00, cfg_track_margin};
  assign move          = ~primary_valid
                       | ((primary_count < fill) & (top_count == fill))
                       | ({1'b0, top_count} > primary_bound);
  assign next_primary  = move ? top_index : primary;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n || clear) begin
      primary       <= 4'd0;
      primary_valid <= 1'b0;
    end
    else if (decide) begin
      primary       <= next_primary;
      primary_valid <= 1'b1;
    end
  end

  // ==================================================================
  // Output register
  // ==================================================================

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      entry_valid         <= 1'b0;
      entry_occupied      <= 16'd0;
      entry_punctured     <= 16'd0;
      entry_position      <= 4'd0;
      entry_bandwidth     <= 3'd0;
      entry_legal         <= 1'b0;
      entry_time          <= 8'd0;
      entry_primary       <= 4'd0;
      entry_primary_in    <= 1'b0;
      entry_primary_valid <= 1'b0;
    end
    else if (decide) begin
      entry_valid         <= 1'b1;
      entry_occupied      <= held_occupied;
      entry_punctured     <= held_punctured;
      entry_position      <= held_position;
      entry_bandwidth     <= held_bandwidth;
      entry_legal         <= held_legal;
      entry_time          <= held_time;
      entry_primary       <= next_primary;
      entry_primary_in    <= held_occupied[next_primary];
      entry_primary_valid <= 1'b1;
    end
    else if (entry_ready) begin
      entry_valid <= 1'b0;
    end
  end

endmodule
