diff -ruN a/rtl/lane/chain_combiner.sv b/rtl/lane/chain_combiner.sv
--- a/rtl/lane/chain_combiner.sv
+++ b/rtl/lane/chain_combiner.sv
@@ -225,11 +225,11 @@
     decide_now    <= sum_index;
     decide_value  <= value;
     decide_peak   <= peak_found;
-    decide_stale  <= sum_test && (distance > 8'd65);
-    decide_reach  <= (distance >= 8'd63) && (distance <= 8'd65);
+    decide_stale  <= sum_test && (distance > PAIR_FARTHEST);
+    decide_reach  <= (distance >= PAIR_NEAREST) && (distance <= PAIR_FARTHEST);
     decide_ratio  <= {value_low, 2'b00} >= 10'(value_high) + {1'b0, value_high, 1'b0};
     decide_higher <= !value_lower;
-    decide_armed  <= timer_next != 9'd0;
+    decide_armed  <= (timer_next >= ARM_EVENT_FIRST) && (timer_next <= ARM_EVENT_LAST);
     decide_aged   <= sum_aged;
   end
 
diff -ruN a/rtl/lane/lane_pkg.sv b/rtl/lane/lane_pkg.sv
--- a/rtl/lane/lane_pkg.sv
+++ b/rtl/lane/lane_pkg.sv
@@ -12,7 +12,13 @@
   // Stages from the tap registers to every unit output
   localparam int UNIT_STAGES = 5;
 
-  // Arm timer load
-  localparam logic [8:0] ARM_TIME = 9'd320;
+  // Arm timer load, and the timer values at which an event may be raised
+  localparam logic [8:0] ARM_TIME        = 9'd320;
+  localparam logic [8:0] ARM_EVENT_FIRST = 9'd150;
+  localparam logic [8:0] ARM_EVENT_LAST  = 9'd199;
+
+  // Distance window of the two long-symbol peaks
+  localparam logic [7:0] PAIR_NEAREST  = 8'd60;
+  localparam logic [7:0] PAIR_FARTHEST = 8'd68;
 
 endpackage
diff -ruN a/rtl/top/ahb_registers.sv b/rtl/top/ahb_registers.sv
--- a/rtl/top/ahb_registers.sv
+++ b/rtl/top/ahb_registers.sv
@@ -62,7 +62,7 @@
   localparam logic [3:0]  STF_RATIO_RESET      = 4'd6;
   localparam logic [7:0]  STF_MIN_LEN_RESET    = 8'd48;
   localparam logic [7:0]  STF_ENERGY_MIN_RESET = 8'd4;
-  localparam logic [9:0]  LTF_THRESH_RESET     = 10'd128;
+  localparam logic [9:0]  LTF_THRESH_RESET     = 10'd112;
   localparam logic [4:0]  LINK_RATIO_RESET     = 5'd11;
   localparam logic [3:0]  CFO_TOL_RESET        = 4'd2;
   localparam logic [7:0]  MF_FLOOR_RESET       = 8'd48;
diff -ruN a/rtl/top/config_transfer.sv b/rtl/top/config_transfer.sv
--- a/rtl/top/config_transfer.sv
+++ b/rtl/top/config_transfer.sv
@@ -38,7 +38,7 @@
   localparam logic [3:0] STF_RATIO_RESET      = 4'd6;
   localparam logic [7:0] STF_MIN_LEN_RESET    = 8'd48;
   localparam logic [7:0] STF_ENERGY_MIN_RESET = 8'd4;
-  localparam logic [9:0] LTF_THRESH_RESET     = 10'd128;
+  localparam logic [9:0] LTF_THRESH_RESET     = 10'd112;
   localparam logic [4:0] LINK_RATIO_RESET     = 5'd11;
   localparam logic [3:0] CFO_TOL_RESET        = 4'd2;
   localparam logic [7:0] MF_FLOOR_RESET       = 8'd48;
