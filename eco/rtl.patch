diff -ruN a/rtl/lane/bwdet_lane.sv b/rtl/lane/bwdet_lane.sv
--- a/rtl/lane/bwdet_lane.sv
+++ b/rtl/lane/bwdet_lane.sv
@@ -73,6 +73,7 @@
   logic               stf_valid;
   logic [2:0]         stf_stream;
   logic               stf_hit;
+  logic               stf_long;
   logic [11:0]        stf_power;
   logic [5:0]         mf_half;
   logic signed [12:0] lag_i;
@@ -172,6 +173,7 @@
     .stf_valid      (stf_valid),
     .stf_stream     (stf_stream),
     .stf_hit        (stf_hit),
+    .stf_long       (stf_long),
     .stf_power      (stf_power)
   );
 
@@ -203,6 +205,7 @@
     .stf_valid   (stf_valid),
     .stf_stream  (stf_stream),
     .stf_hit     (stf_hit),
+    .stf_long    (stf_long),
     .stf_power   (stf_power),
     .mf_half     (mf_half),
     .lag_i       (lag_i),
diff -ruN a/rtl/lane/chain_combiner.sv b/rtl/lane/chain_combiner.sv
--- a/rtl/lane/chain_combiner.sv
+++ b/rtl/lane/chain_combiner.sv
@@ -18,6 +18,7 @@
   input  logic               stf_valid,
   input  logic [2:0]         stf_stream,
   input  logic               stf_hit,
+  input  logic               stf_long,
   input  logic [11:0]        stf_power,
   input  logic [5:0]         mf_half,
   input  logic signed [12:0] lag_i,
@@ -70,6 +71,7 @@
   logic signed [14:0]          sum_lag_q;
   logic [13:0]                 sum_power;
   logic                        sum_hit;
+  logic                        sum_long;
 
   logic signed [11:0]          scaled_i;
   logic signed [11:0]          scaled_q;
@@ -78,6 +80,7 @@
   logic [1:0][8:0]             arm_timer;
   logic [8:0]                  timer_now;
   logic [8:0]                  timer_next;
+  logic                        timer_reload;
 
   logic [1:0][7:0][7:0]        peak_history;
   logic [7:0][7:0]             history_now;
@@ -126,6 +129,7 @@
       sum_lag_q   <= 15'sd0;
       sum_power   <= 14'd0;
       sum_hit     <= 1'b0;
+      sum_long    <= 1'b0;
     end else begin
       sum_done <= stf_valid && chain == 2'd3;
       if (stf_valid) begin
@@ -134,6 +138,7 @@
         sum_lag_q   <= ((chain == 2'd0) ? 15'sd0 : sum_lag_q) + 15'(lag_q);
         sum_power   <= ((chain == 2'd0) ? 14'd0 : sum_power) + 14'(stf_power);
         sum_hit     <= ((chain == 2'd0) ? 1'b0 : sum_hit) | stf_hit;
+        sum_long    <= ((chain == 2'd0) ? 1'b0 : sum_long) | stf_long;
       end
     end
   end
@@ -165,8 +170,12 @@
   end
 
   // Arm timer
-  assign timer_now  = arm_timer[sum_sub];
-  assign timer_next = sum_hit ? ARM_TIME : (timer_now != 9'd0) ? timer_now - 9'd1 : 9'd0;
+  // A plateau that breaks up near the end of a weak L-STF ends its last hit
+  // early. A long plateau run soon after a load reloads the timer, so that
+  // the timer follows the end of the plateau rather than the last hit.
+  assign timer_now    = arm_timer[sum_sub];
+  assign timer_reload = sum_hit || (sum_long && timer_now >= ARM_RELOAD_FLOOR);
+  assign timer_next   = timer_reload ? ARM_TIME : (timer_now != 9'd0) ? timer_now - 9'd1 : 9'd0;
 
   always_ff @(posedge clk_half) begin
     if (!reset_n) begin
diff -ruN a/rtl/lane/lane_pkg.sv b/rtl/lane/lane_pkg.sv
--- a/rtl/lane/lane_pkg.sv
+++ b/rtl/lane/lane_pkg.sv
@@ -17,6 +17,11 @@
   localparam logic [8:0] ARM_EVENT_FIRST = 9'd150;
   localparam logic [8:0] ARM_EVENT_LAST  = 9'd199;
 
+  // A running timer reloads on a plateau run this long, up to 64 samples
+  // after its last load (timer at least ARM_RELOAD_FLOOR)
+  localparam logic [7:0] ARM_RELOAD_RUN   = 8'd24;
+  localparam logic [8:0] ARM_RELOAD_FLOOR = 9'd256;
+
   // Distance window of the two long-symbol peaks
   localparam logic [7:0] PAIR_NEAREST  = 8'd60;
   localparam logic [7:0] PAIR_FARTHEST = 8'd68;
diff -ruN a/rtl/lane/stf_correlator.sv b/rtl/lane/stf_correlator.sv
--- a/rtl/lane/stf_correlator.sv
+++ b/rtl/lane/stf_correlator.sv
@@ -3,7 +3,9 @@
 // Multiplexed L-STF delay-and-correlate detector
 // ----------------------------------------------------------------------
 
-module stf_correlator (
+module stf_correlator
+  import lane_pkg::*;
+(
   input  logic        clk_half,
   input  logic        reset_n,
 
@@ -21,6 +23,7 @@
   output logic        stf_valid,
   output logic [2:0]  stf_stream,
   output logic        stf_hit,
+  output logic        stf_long,
   output logic [11:0] stf_power
 );
 
@@ -221,6 +224,7 @@
   always_ff @(posedge clk_half) begin
     stf_stream <= plateau_stream;
     stf_hit    <= plateau && (run_next >= stf_min_len);
+    stf_long   <= run_next >= ARM_RELOAD_RUN;
     stf_power  <= plateau_power;
   end
 
diff -ruN a/rtl/top/bwdet_top.sv b/rtl/top/bwdet_top.sv
--- a/rtl/top/bwdet_top.sv
+++ b/rtl/top/bwdet_top.sv
@@ -172,6 +172,7 @@
   logic [6:0]        cfg_track_depth;
   logic [5:0]        cfg_track_margin;
 
+  logic              radio_running;
   logic              status_cfg_loaded;
   logic              status_sync_mismatch;
   logic              status_search_busy;
@@ -803,6 +804,7 @@
     .reg_mf_floor       (reg_mf_floor),
     .reg_track_depth    (reg_track_depth),
     .reg_track_margin   (reg_track_margin),
+    .radio_running      (radio_running),
     .cfg_loaded         (cfg_loaded),
     .cfg_detect         (cfg_detect),
     .cfg_stf_ratio      (cfg_stf_ratio),
@@ -820,7 +822,7 @@
     .clk_root             (clk_root),
     .radio_rst_n          (radio_rst_n),
     .hclk                 (hclk),
-    .hresetn              (hresetn),
+    .radio_running        (radio_running),
     .sync_mismatch        (sync_mismatch),
     .cfg_loaded           (cfg_loaded),
     .search_busy          (search_busy),
diff -ruN a/rtl/top/config_transfer.sv b/rtl/top/config_transfer.sv
--- a/rtl/top/config_transfer.sv
+++ b/rtl/top/config_transfer.sv
@@ -21,6 +21,8 @@
   input  logic [6:0] reg_track_depth,
   input  logic [5:0] reg_track_margin,
 
+  output logic       radio_running,
+
   output logic       cfg_loaded,
   output logic       cfg_detect,
   output logic [3:0] cfg_stf_ratio,
@@ -88,6 +90,7 @@
     .q   (request_sync)
   );
 
+  assign radio_running = request_sync;
   assign transfer_idle = (send_toggle == ack_sync);
   assign send          = send_pending & transfer_idle;
   assign request_edge  = request_sync & ~request_seen;
diff -ruN a/rtl/top/primary_tracker.sv b/rtl/top/primary_tracker.sv
--- a/rtl/top/primary_tracker.sv
+++ b/rtl/top/primary_tracker.sv
@@ -62,6 +62,7 @@
   logic [2:0]        held_bandwidth;
   logic              held_legal;
   logic [7:0]        held_time;
+  logic [5:0]        held_margin;
   logic              window_full;
   logic [15:0]       oldest;
 
@@ -192,6 +193,15 @@
     end
   end
 
+  // The margin is taken with the result, so that a set arriving before the
+  // decision does not act on an entry of the old history. It is read only
+  // after a take and needs no reset.
+  always_ff @(posedge clk_root) begin
+    if (take) begin
+      held_margin <= cfg_track_margin;
+    end
+  end
+
   always_ff @(posedge clk_root) begin
     if (!radio_rst_n) begin
       depth_seen   <= DEPTH_RESET;
@@ -307,7 +317,7 @@
 
   // Rules 2 and 3 both move to the highest count. A count equal to fill
   // is the highest, and if any count beats the margin the highest does.
-  assign primary_bound = {1'b0, primary_count} + {2'b00, cfg_track_margin};
+  assign primary_bound = {1'b0, primary_count} + {2'b00, held_margin};
   assign move          = ~primary_valid
                        | ((primary_count < fill) & (top_count == fill))
                        | ({1'b0, top_count} > primary_bound);
diff -ruN a/rtl/top/status_transfer.sv b/rtl/top/status_transfer.sv
--- a/rtl/top/status_transfer.sv
+++ b/rtl/top/status_transfer.sv
@@ -7,7 +7,7 @@
   input  logic        clk_root,
   input  logic        radio_rst_n,
   input  logic        hclk,
-  input  logic        hresetn,
+  input  logic        radio_running,
 
   input  logic        sync_mismatch,
   input  logic        cfg_loaded,
@@ -98,9 +98,11 @@
   assign snapshot_arrived = ack_sync ^ ack_seen;
 
   // A new request follows each acknowledge, and the copy is renewed every
-  // three or four hclk cycles
+  // three or four hclk cycles. hresetn leaves the handshake and the copy
+  // running, so the first reads after it return a recent snapshot. They are
+  // cleared while the radio side is in reset, whose values are zero too.
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!radio_running) begin
       snapshot_request <= 1'b0;
       ack_seen         <= 1'b0;
     end
@@ -113,7 +115,7 @@
   end
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!radio_running) begin
       status_cfg_loaded    <= 1'b0;
       status_sync_mismatch <= 1'b0;
       status_search_busy   <= 1'b0;
