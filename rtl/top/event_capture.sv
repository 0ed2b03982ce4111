// ----------------------------------------------------------------------
// event_capture.sv
// Lane detection events into the root domain
// ----------------------------------------------------------------------

module event_capture (
  input  logic         clk_root,
  input  logic         clk_half,
  input  logic         radio_rst_n,

  // lane k on bit k or byte k
  input  logic [7:0]   det_seq,
  input  logic [7:0]   det_sub,
  input  logic [63:0]  det_index,
  input  logic [7:0]   det_now,

  // subchannel s on bit s or byte s
  output logic [15:0]  event_valid,
  output logic [127:0] event_time,
  output logic [7:0]   now_index
);

  logic [7:0]  det_seq_half;
  logic [7:0]  det_sub_half;
  logic [63:0] det_index_half;
  logic [7:0]  det_now_half;

  logic [7:0]  event_seen;
  logic [7:0]  event_arrived;
  logic [63:0] lane_time;

  // ==================================================================
  // Capture at the lane ports (clk_half)
  // ==================================================================

  always_ff @(posedge clk_half) begin
    if (!radio_rst_n) begin
      det_seq_half   <= 8'd0;
      det_sub_half   <= 8'd0;
      det_index_half <= 64'd0;
      det_now_half   <= 8'd0;
    end
    else begin
      det_seq_half   <= det_seq;
      det_sub_half   <= det_sub;
      det_index_half <= det_index;
      det_now_half   <= det_now;
    end
  end

  // ==================================================================
  // Toggle to strobe (clk_root)
  // ==================================================================

  // The half registers hold for two root cycles and the path is timed as
  // one root cycle, which lets the toggle compare see each change once
  assign event_arrived = det_seq_half ^ event_seen;

  always_ff @(posedge clk_root) begin
    if (!radio_rst_n) begin
      event_seen  <= 8'd0;
      event_valid <= 16'd0;
      lane_time   <= 64'd0;
      now_index   <= 8'd0;
    end
    else begin
      event_seen <= det_seq_half;
      for (int k = 0; k < 8; k++) begin
        event_valid[2*k]   <= event_arrived[k] & ~det_sub_half[k];
        event_valid[2*k+1] <= event_arrived[k] & det_sub_half[k];
      end
      lane_time <= det_index_half;
      now_index <= det_now_half;
    end
  end

  // Both subchannels of a lane share its time register
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      event_time[16*k +: 8]     = lane_time[8*k +: 8];
      event_time[16*k + 8 +: 8] = lane_time[8*k +: 8];
    end
  end

endmodule
