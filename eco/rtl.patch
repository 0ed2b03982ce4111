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
 
