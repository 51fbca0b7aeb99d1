diff --git a/phy/dfe6_tb.sv b/phy/dfe6_tb.sv
index 6fcbc36..eaea560 100644
--- a/phy/dfe6_tb.sv
+++ b/phy/dfe6_tb.sv
@@ -4,7 +4,7 @@ module dfe6_tb;
   timeunit 1ns;
   timeprecision 10ps;
 
-  localparam logic [15:0] ID_WANTED = 16'hDF06;  // 0xDF00 plus the region count
+  localparam logic [15:0] ID_WANTED = 16'hDF16;  // 0xDF, revision 1 and the region count
   localparam logic [7:0] READ_ID [5] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00};  // hop 0, read, address 0
 
   logic        core_clk = 1'b0;
diff --git a/rtl/dfe.sv b/rtl/dfe.sv
index f99a057..40be3bc 100644
--- a/rtl/dfe.sv
+++ b/rtl/dfe.sv
@@ -85,6 +85,8 @@ module dfe #(
   logic [15:0] cfg_wdata;
   logic [15:0] read_data;
   logic        delay_error;
+  logic [5:0]  lane_clip;
+  logic        clip_valid;
 
   dfe_ring #(
     .NUM_REGIONS (NUM_REGIONS)
@@ -105,6 +107,8 @@ module dfe #(
     .read_data      (read_data),
     .group_count_e1 (group_count_e1),
     .delay_error    (delay_error),
+    .lane_clip      (lane_clip),
+    .clip_valid     (clip_valid),
     .ring_busy      (ring_busy)
   );
 
@@ -172,6 +176,7 @@ module dfe #(
     logic [NUM_REGIONS*17-1:0] lane_region_sum;
     // verilator lint_off UNUSEDSIGNAL
     logic                      lane_valid_e9;   // low in lanes 1 to 5
+    logic                      lane_valid_e8;   // low in lanes 1 to 5
     // verilator lint_on UNUSEDSIGNAL
 
     for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_sum
@@ -187,7 +192,9 @@ module dfe #(
       .valid_e1    (valid_e1),
       .sample_e1   (sample_e1[10*lane +: 10]),
       .region_sum  (lane_region_sum),
+      .valid_e8    (lane_valid_e8),
       .valid_e9    (lane_valid_e9),
+      .clip        (lane_clip[lane]),
       .code        (lane_code[2*lane +: 2]),
       .reliability (lane_reliability[3*lane +: 3]),
       .error_sign  (lane_error_sign[lane]),
@@ -197,6 +204,7 @@ module dfe #(
 
   // Lane 0 carries the valid pipeline for all six lanes
   assign lane_valid = g_lane[0].lane_valid_e9;
+  assign clip_valid = g_lane[0].lane_valid_e8;
 
   dfe_output u_output (
     .clk          (lanes_clk),
diff --git a/rtl/dfe_lane.sv b/rtl/dfe_lane.sv
index c9c348d..519cf8b 100644
--- a/rtl/dfe_lane.sv
+++ b/rtl/dfe_lane.sv
@@ -8,7 +8,9 @@ module dfe_lane #(
   input  logic                      valid_e1,
   input  logic [9:0]                sample_e1,
   input  logic [NUM_REGIONS*17-1:0] region_sum,
+  output logic                      valid_e8,
   output logic                      valid_e9,
+  output logic                      clip,
   output logic [1:0]                code,
   output logic [2:0]                reliability,
   output logic                      error_sign,
@@ -61,12 +63,14 @@ module dfe_lane #(
       end
     end
 
+    assign valid_e8 = valid_q[8];
     assign valid_e9 = valid_q[9];
   end else begin : g_no_valid
     // verilator lint_off UNUSEDSIGNAL
     logic unused;
     assign unused   = valid_e1 | reset_n;
     // verilator lint_on UNUSEDSIGNAL
+    assign valid_e8 = 1'b0;
     assign valid_e9 = 1'b0;
   end
 
@@ -140,6 +144,8 @@ module dfe_lane #(
   logic [16:0] offset_sample;
   logic [16:0] difference;
   logic [9:0]  saturated;
+  logic        saturate;
+  logic        clip_q;
 
   assign sample_e7     = sample_delay_q[SAMPLE_STAGES-1];
   assign offset_sample = {{7{sample_e7[9]}}, sample_e7} + SUM_OFFSET;
@@ -157,6 +163,16 @@ module dfe_lane #(
     corrected_q <= saturated;
   end
 
+  // Saturation seen at E8, for CORE_STATUS.clipped. It has no reset: the valid
+  // bit of E8 masks it at the sticky bit.
+  assign saturate = difference[16:9] != {8{difference[16]}};
+
+  always_ff @(posedge clk) begin
+    clip_q <= saturate;
+  end
+
+  assign clip = clip_q;
+
   // E9 SLICER
   logic [1:0]  slice;
   logic [9:0]  magnitude;
diff --git a/rtl/dfe_ring.sv b/rtl/dfe_ring.sv
index 8cbf6dd..0129309 100644
--- a/rtl/dfe_ring.sv
+++ b/rtl/dfe_ring.sv
@@ -18,6 +18,8 @@ module dfe_ring #(
   input  logic [15:0] read_data,
   input  logic [31:0] group_count_e1,
   input  logic        delay_error,
+  input  logic [5:0]  lane_clip,
+  input  logic        clip_valid,
   output logic        ring_busy
 );
 
@@ -26,7 +28,8 @@ module dfe_ring #(
   localparam logic [7:0]  ADDR_CORE_STATUS      = 8'h02;
   localparam logic [7:0]  ADDR_WRITE_GROUP_LOW  = 8'h05;
   localparam logic [7:0]  ADDR_WRITE_GROUP_HIGH = 8'h06;
-  localparam logic [15:0] ID_VALUE              = 16'hDF00 + 16'(NUM_REGIONS);
+  localparam logic [3:0]  REVISION              = 4'd1;
+  localparam logic [15:0] ID_VALUE              = {8'hDF, REVISION, 4'(NUM_REGIONS)};
 
   // Core side steps, counted from the edge that takes the request
   localparam logic [3:0] STEP_ISSUE      = 4'd3;  // cfg_valid rises 3 cycles after ring_busy
@@ -274,6 +277,7 @@ module dfe_ring #(
   logic [7:0]  cfg_addr_q;
   logic [15:0] cfg_wdata_q;
   logic        delay_error_q;
+  logic        clipped_q;
   logic [31:0] write_group_q;
 
   logic        start;
@@ -281,6 +285,7 @@ module dfe_ring #(
   logic        read_done;
   logic        token;
   logic        core_status_clear;
+  logic        clipped_clear;
   logic [15:0] fetch_value;
 
   assign start      = core_reset_n & (step_q == 4'd0) & (request_sync != seen_q);
@@ -346,7 +351,7 @@ module dfe_ring #(
   always_comb begin
     unique case (cfg_addr_q)
       ADDR_ID:               fetch_value = ID_VALUE;
-      ADDR_CORE_STATUS:      fetch_value = {15'd0, delay_error_q};
+      ADDR_CORE_STATUS:      fetch_value = {14'd0, clipped_q, delay_error_q};
       ADDR_WRITE_GROUP_LOW:  fetch_value = write_group_q[15:0];
       ADDR_WRITE_GROUP_HIGH: fetch_value = write_group_q[31:16];
       default:               fetch_value = read_data;
@@ -368,6 +373,17 @@ module dfe_ring #(
     end
   end
 
+  // A clip at E8 in the cycle of the clear stays set
+  assign clipped_clear = token & (cfg_addr_q == ADDR_CORE_STATUS) & cfg_wdata_q[1];
+
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      clipped_q <= 1'b0;
+    end else begin
+      clipped_q <= (clipped_q & ~clipped_clear) | (clip_valid & (|lane_clip));
+    end
+  end
+
   // The write group's gate opens for a write and, from a register, in reset
   logic gate_reset_q;
   logic write_group_clk;
