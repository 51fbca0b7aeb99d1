diff --git a/design.json b/design.json
index d1f8f41..b43416d 100644
--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
       "+test=ring_reset",
       "+test=resets",
       "+test=writes",
-      "+test=range",
+      "+test=range +clipped",
       "+test=frames",
       "+test=tracker",
       "+test=random +seed=1"
diff --git a/design_1200.json b/design_1200.json
index f1620f5..9b79346 100644
--- a/design_1200.json
+++ b/design_1200.json
@@ -55,7 +55,7 @@
       "+test=ring_reset",
       "+test=resets",
       "+test=writes",
-      "+test=range",
+      "+test=range +clipped",
       "+test=frames",
       "+test=tracker",
       "+test=random +seed=1"
diff --git a/design_dfe6.json b/design_dfe6.json
index ff977f4..598b7e7 100644
--- a/design_dfe6.json
+++ b/design_dfe6.json
@@ -58,7 +58,7 @@
       "+test=ring_reset",
       "+test=resets",
       "+test=writes",
-      "+test=range",
+      "+test=range +clipped",
       "+test=frames",
       "+test=tracker",
       "+test=random +seed=1"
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
diff --git a/tb/dfe_model.sv b/tb/dfe_model.sv
index f27ec1c..3a7c7f4 100644
--- a/tb/dfe_model.sv
+++ b/tb/dfe_model.sv
@@ -12,6 +12,9 @@ package dfe_model_pkg;
   localparam int DELAY_MIN = 72;
   localparam int DELAY_MAX = 1500;
   localparam int HISTORY = 4096;  // power of two above the deepest read
+  localparam int REVISION = 1;
+  localparam int CLIP_STAGE = 7;   // slots from E1 to E8, where a clip is seen
+  localparam int CLIP_HISTORY = 64;
 
   // ADDRESS MAP
   localparam int ADDR_ID = 8'h00;
@@ -118,6 +121,9 @@ package dfe_model_pkg;
     bit delay_error;
     int error_group;
     int write_group;
+    bit clipped;
+    bit clipped_open;  // a clear may or may not have removed the last clip
+    bit clip_at[CLIP_HISTORY];
 
     // REGIONS
     int delay[MAX_REGIONS];
@@ -139,6 +145,7 @@ package dfe_model_pkg;
     int visits;
     int lms_saturations;
     int sample_saturations;
+    int clipped_groups;
     int gated_symbols;
 
     function new(int regions);
@@ -155,6 +162,9 @@ package dfe_model_pkg;
       delay_error = 0;
       error_group = -1;
       write_group = 0;
+      clipped = 0;
+      clipped_open = 0;
+      for (int h = 0; h < CLIP_HISTORY; h++) clip_at[h] = 0;
       for (int i = 0; i < MAX_REGIONS; i++) begin
         delay[i] = DELAY_MIN + 176 * i;
         position[i] = 0;
@@ -187,15 +197,43 @@ package dfe_model_pkg;
       return symbol_value(code);
     endfunction
 
+    // CLIPPED
+    // A clear of CORE_STATUS.clipped at the current group. Groups from kept_from on reached E8
+    // in or after the cycle of the clear, so their clips stay; groups up to cleared_to reached it
+    // before. A clip in between may have gone either way, and the bit is then open.
+    function void clear_clipped(int kept_from, int cleared_to);
+      bit kept = 0;
+      bit open = 0;
+      int first = cleared_to + 1;
+      if (first < group - CLIP_HISTORY) first = group - CLIP_HISTORY;
+      if (first < 0) first = 0;
+      for (int h = first; h < group; h++)
+        if (clip_at[h % CLIP_HISTORY]) begin
+          if (h >= kept_from) kept = 1;
+          else open = 1;
+        end
+      clipped = kept;
+      clipped_open = !kept && open;
+    endfunction
+
     // RING WRITES
-    // Called at the boundary of the current group, ahead of its move and update.
+    // Called at the boundary of the current group, ahead of its move and update. At full rate
+    // a clear keeps the clips of the last CLIP_STAGE groups.
     function void write(int address, int data);
+      write_at(address, data, group - CLIP_STAGE, group - CLIP_STAGE - 1);
+    endfunction
+
+    // The same with the groups of a clear given by the cycle in which it entered E1
+    function void write_at(int address, int data, int kept_from, int cleared_to);
       int region;
       int offset;
       data = data & 16'hFFFF;
       write_group = group;
       case (address)
-        ADDR_CORE_STATUS: if (data[0] && error_group != group) delay_error = 0;
+        ADDR_CORE_STATUS: begin
+          if (data[0] && error_group != group) delay_error = 0;
+          if (data[1]) clear_clipped(kept_from, cleared_to);
+        end
         ADDR_CONTROL: begin
           lms_enable = data[0];
           track_enable = data[1];
@@ -230,8 +268,8 @@ package dfe_model_pkg;
       int region;
       int offset;
       case (address)
-        ADDR_ID: return 16'hDF00 + num_regions;
-        ADDR_CORE_STATUS: return int'(delay_error);
+        ADDR_ID: return 16'hDF00 | (REVISION << 4) | num_regions;
+        ADDR_CORE_STATUS: return (int'(clipped) << 1) | int'(delay_error);
         ADDR_CONTROL: return (threshold << 2) | (int'(track_enable) << 1) | int'(lms_enable);
         ADDR_TRACK_THRESHOLD: return track_threshold;
         ADDR_WRITE_GROUP_LOW: return write_group & 16'hFFFF;
@@ -310,6 +348,7 @@ package dfe_model_pkg;
       int reliability;
       int n;
       int updated;
+      bit clip;
 
       // boundary: moves, then the update from ten groups back
       for (int i = 0; i < num_regions; i++) begin
@@ -324,6 +363,7 @@ package dfe_model_pkg;
       end
 
       // cancellation and slicing
+      clip = 0;
       for (int k = 0; k < LANES; k++) begin
         n = LANES * group + k;
         lane_sum = 0;
@@ -334,7 +374,10 @@ package dfe_model_pkg;
           end
         x = sign_extend(int'(samples[10*k+:10]), 10);
         y = x - (lane_sum >>> 4);
-        if (y != saturate(y, 10)) sample_saturations++;
+        if (y != saturate(y, 10)) begin
+          sample_saturations++;
+          clip = 1;
+        end
         y = saturate(y, 10);
         slice(y, code, reliability, sign_error[k]);
         if (reliability < threshold) gated_symbols++;
@@ -343,6 +386,12 @@ package dfe_model_pkg;
         code_memory[n % HISTORY] = byte'(code);
         reliability_memory[n % HISTORY] = byte'(reliability);
       end
+      clip_at[group % CLIP_HISTORY] = clip;
+      if (clip) begin
+        clipped = 1;
+        clipped_open = 0;
+        clipped_groups++;
+      end
 
       // sign-sign update, applied LMS_LATENCY groups later
       for (int i = 0; i < MAX_REGIONS; i++)
diff --git a/tb/dfe_tb.sv b/tb/dfe_tb.sv
index 1025728..1abf724 100644
--- a/tb/dfe_tb.sv
+++ b/tb/dfe_tb.sv
@@ -104,6 +104,7 @@ module dfe_tb;
                     TRAFFIC_QUARTER, TRAFFIC_BUBBLE} traffic_t;
   traffic_t traffic = TRAFFIC_OFF;
   bit script[$];
+  logic [59:0] script_samples[$];  // samples of scripted cycles, when given
   int phase_17 = 0;
   int bubble_every = 0;  // one bubble in every bubble_every cycles
   int bubble_count = 0;
@@ -124,6 +125,7 @@ module dfe_tb;
   bit checking_ring = 0;   // the first ring reset has been released
 
   logic [59:0] in_samples[$];    // groups taken since the last core reset
+  int in_edges[$];               // the edge that took each of them (E0)
   logic [71:0] expected[int];    // by group: decisions and corrected samples
   logic [71:0] observed[int];
   int in_count = 0;
@@ -141,6 +143,8 @@ module dfe_tb;
     int lower;
     int group;
     bit resolved;
+    int perform_edge;  // core edge at the end of the frame
+    int resolve_edge;  // core edge by which the write had taken effect, or -1
   } write_entry_t;
 
   write_entry_t writes[$];
@@ -172,16 +176,41 @@ module dfe_tb;
     end
   endfunction
 
+  // Groups whose clips a clear of CORE_STATUS.clipped keeps, and groups that it surely removes.
+  // The clear acts in the cycle c in which it enters E1, after the edge that took group g - 1 and
+  // no later than E1 of group g, and it keeps a clip of a group that reaches E8 (E0 + 8) at c or
+  // later.
+  function automatic void clear_window(input write_entry_t entry, output int kept_from, output int cleared_to);
+    int g = entry.group;
+    int earliest = entry.perform_edge + 1;
+    int latest = (entry.resolve_edge >= 0) ? entry.resolve_edge : 32'h7FFFFFFF;
+    int oldest = (g > CLIP_HISTORY) ? g - CLIP_HISTORY : 0;
+    if (g > 0 && in_edges[g - 1] + 2 > earliest) earliest = in_edges[g - 1] + 2;
+    if (g < in_edges.size() && in_edges[g] + 1 < latest) latest = in_edges[g] + 1;
+    kept_from = g;
+    cleared_to = oldest - 1;
+    for (int h = g - 1; h >= oldest; h--) begin
+      if (in_edges[h] + 8 < earliest) begin
+        cleared_to = h;
+        break;
+      end
+      if (in_edges[h] + 8 >= latest) kept_from = h;
+    end
+  endfunction
+
   function automatic void model_advance();
     logic [11:0] decisions;
     logic [59:0] corrected;
+    int kept_from;
+    int cleared_to;
     if (model == null) return;
     forever begin
       while (writes.size() > 0 && writes[0].resolved && writes[0].group <= model.group) begin
         if (writes[0].group < model.group)
           fail($sformatf("write to 0x%02h at group %0d reached the model after group %0d",
                          writes[0].address, writes[0].group, model.group));
-        model.write(writes[0].address, writes[0].data);
+        clear_window(writes[0], kept_from, cleared_to);
+        model.write_at(writes[0].address, writes[0].data, kept_from, cleared_to);
         void'(writes.pop_front());
       end
       if (model.group >= in_count) break;
@@ -226,6 +255,7 @@ module dfe_tb;
     writes.delete();
     groups_total += in_count;
     in_samples.delete();
+    in_edges.delete();
     expected.delete();
     observed.delete();
     in_count = 0;
@@ -261,6 +291,7 @@ module dfe_tb;
     accepted_at[core_edge % 64] = accepted;
     if (accepted) begin
       in_samples.push_back(eq_sample);
+      in_edges.push_back(core_edge);
       in_count++;
       last_accept_edge = core_edge;
       last_accept_time_ns = $realtime;
@@ -431,13 +462,19 @@ module dfe_tb;
   function automatic int core_read_value(int address, read_mode_t mode, output int mask);
     int region;
     int offset;
+    int status;
     mask = 16'hFFFF;
     case (address)
       ADDR_ID: begin
         if (num_regions == 0) mask = 16'hFFF0;
-        return 16'hDF00 + num_regions;
+        return id_value();
+      end
+      ADDR_CORE_STATUS: begin
+        status = core_status_value(mode, mask);
+        if (mask[1]) clipped_reads[status[1]]++;
+        else clipped_open_reads++;
+        return status;
       end
-      ADDR_CORE_STATUS: return int'(shadow_delay_error);
       ADDR_CONTROL: return shadow_control;
       ADDR_TRACK_THRESHOLD: return shadow_track_threshold;
       default: ;
@@ -468,6 +505,25 @@ module dfe_tb;
     return last_accept_time_ns;
   endfunction
 
+  int clipped_reads[2] = '{0, 0};  // CORE_STATUS reads whose clipped bit was checked, at 0 and 1
+  int clipped_open_reads = 0;
+
+  function automatic int id_value();
+    return 16'hDF00 | (REVISION << 4) | num_regions;
+  endfunction
+
+  // delay_error in ring order; clipped from the model once the core is quiet. In traffic a
+  // read samples clipped at a moment that the bench does not know, so it is left open.
+  function automatic int core_status_value(read_mode_t mode, output int mask);
+    mask = 16'hFFFF;
+    if (mode == READ_EXACT) model_advance();
+    if (mode != READ_EXACT || !model_caught_up() || $realtime - last_accept_ns() < 25.0 || model.clipped_open) begin
+      mask[1] = 0;
+      return int'(shadow_delay_error);
+    end
+    return (int'(model.clipped) << 1) | int'(shadow_delay_error);
+  endfunction
+
   function automatic bit core_quiet();
     return traffic == TRAFFIC_OFF && core_edge - last_accept_edge >= 24 && script.size() == 0;
   endfunction
@@ -538,6 +594,8 @@ module dfe_tb;
           entry.lower = in_count;
           entry.group = -1;
           entry.resolved = 0;
+          entry.perform_edge = core_edge;
+          entry.resolve_edge = -1;
           if (frame_meta.write_mode == WRITE_IDLE) begin
             if (!core_quiet()) fail($sformatf("bench: idle write to 0x%02h while traffic runs", frame_address));
             entry.group = in_count;
@@ -595,6 +653,7 @@ module dfe_tb;
       fail($sformatf("WRITE_GROUP %0d above the later write's %0d", group, writes[w + 1].group));
     writes[w].group = group;
     writes[w].resolved = 1;
+    writes[w].resolve_edge = core_edge;
     model_advance();
   endfunction
 
@@ -720,6 +779,8 @@ module dfe_tb;
 
   always @(negedge core_clk) begin
     bit valid;
+    bit scripted;
+    logic [59:0] samples;
     case (traffic)
       TRAFFIC_FULL: valid = 1;
       TRAFFIC_15_17: valid = phase_17 < 15;
@@ -731,9 +792,16 @@ module dfe_tb;
     endcase
     phase_17 = (phase_17 + 1) % 17;
     if (traffic == TRAFFIC_BUBBLE) bubble_count = (bubble_count + 1) % bubble_every;
-    if (script.size() > 0) valid = script.pop_front();
+    scripted = 0;
+    if (script.size() > 0) begin
+      valid = script.pop_front();
+      if (script_samples.size() > 0) begin
+        scripted = 1;
+        samples = script_samples.pop_front();
+      end
+    end
     eq_valid <= valid;
-    eq_sample <= valid ? channel_group() : {$urandom, $urandom};
+    eq_sample <= scripted ? samples : valid ? channel_group() : {$urandom, $urandom};
   end
 
   // RING DRIVER
@@ -789,15 +857,19 @@ module dfe_tb;
       ring_write_mode(address, data, WRITE_FREE);
     end else if (core_quiet()) begin
       ring_write_mode(address, data, WRITE_IDLE);
-    end else if (address == ADDR_CORE_STATUS) begin
+    end else if (address == ADDR_CORE_STATUS && !data[1]) begin
       ring_write_mode(address, data, WRITE_FREE);
     end else begin
-      ring_write_mode(address, data, WRITE_AUTO);
-      send_frame('{0, 8'h00, ADDR_WRITE_GROUP_LOW, 0, 0},
-                 meta_of(FRAME_READ, WRITE_AUTO, READ_RESOLVE, LATEST_WRITE), ring_gap);
+      ring_write_traced(address, data);
     end
   endtask
 
+  task automatic ring_write_traced(input int address, input int data);
+    ring_write_mode(address, data, WRITE_AUTO);
+    send_frame('{0, 8'h00, ADDR_WRITE_GROUP_LOW, 0, 0},
+               meta_of(FRAME_READ, WRITE_AUTO, READ_RESOLVE, LATEST_WRITE), ring_gap);
+  endtask
+
   task automatic ring_read(input int address, input read_mode_t mode = READ_PLAIN,
                            input int gap = ring_gap, output int serial);
     frame_meta_t meta = meta_of(FRAME_READ, WRITE_AUTO, mode, 0);
@@ -893,18 +965,23 @@ module dfe_tb;
     int value;
     bit status;
     int serial;
+    int revision;
+    int regions;
     // the first read after a ring reset returns zero with bit 5 clear (checked by the monitor)
     ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
     ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
     ring_read(ADDR_ID, READ_PLAIN, ring_gap, serial);
     value = captured_data[serial - 1];
     status = captured_status[serial - 1];
-    if (!status || value < 16'hDF04 || value > 16'hDF08)
-      fail($sformatf("ID read %04h (status %b)", value, status));
-    num_regions = (status && value >= 16'hDF04 && value <= 16'hDF08) ? value - 16'hDF00 : 6;
+    revision = (value >> 4) & 4'hF;
+    regions = value & 4'hF;
+    if (!status || (value >> 8) != 8'hDF || revision != REVISION || regions < 4 || regions > 8)
+      fail($sformatf("ID read %04h (status %b), expected revision %0d and 4 to 8 regions", value, status,
+                     REVISION));
+    num_regions = (status && (value >> 8) == 8'hDF && regions >= 4 && regions <= 8) ? regions : 6;
     if (model == null) model = new(num_regions);
     model.num_regions = num_regions;
-    $display("ID %04h: %0d regions", value, num_regions);
+    $display("ID %04h: revision %0d, %0d regions", value, revision, num_regions);
   endtask
 
   // Placeholder until identify() has run: ID reads accept any region count.
@@ -976,6 +1053,17 @@ module dfe_tb;
     end
     if ($signed(corrected[9:0]) != -512 || decisions[1:0] != 0) fail("model self-check: saturation");
 
+    // group 12 clipped in every lane, and a clear at full rate keeps it up to group 19
+    if (!m.clipped || m.read(ADDR_CORE_STATUS) != 2) fail("model self-check: clipped");
+    m.write(ADDR_CORE_STATUS, 1);
+    if (!m.clipped) fail("model self-check: clipped cleared by bit 0");
+    for (int g = 13; g < 19; g++) m.run_group(samples, decisions, corrected);
+    m.write(ADDR_CORE_STATUS, 2);
+    if (!m.clipped) fail("model self-check: clip of group g - 7 cleared");
+    m.run_group(samples, decisions, corrected);
+    m.write(ADDR_CORE_STATUS, 2);
+    if (m.clipped || m.read(ADDR_CORE_STATUS) != 0) fail("model self-check: clip of group g - 8 kept");
+
     // LMS: group 0 all +192, group 12 all 0 with c = 0 gives e = -64 and
     // deltas -6, -5, -4, -3, -2, -1, 0, 0 that land at group 22
     m.reset();
@@ -1026,9 +1114,11 @@ module dfe_tb;
     $display("groups %0d compared %0d, ring frames performed %0d forwarded %0d, core resets %0d",
              groups_total, compared_total, frames_performed, frames_forwarded, core_resets);
     if (model != null)
-      $display("model: visits %0d, moves %0d applied %0d dropped, LMS saturations %0d, sample saturations %0d, gated symbols %0d",
+      $display("model: visits %0d, moves %0d applied %0d dropped, LMS saturations %0d, sample saturations %0d in %0d groups, gated symbols %0d",
                model.visits, model.moves_applied, model.moves_dropped, model.lms_saturations,
-               model.sample_saturations, model.gated_symbols);
+               model.sample_saturations, model.clipped_groups, model.gated_symbols);
+    $display("CORE_STATUS reads: clipped checked at 0 %0d times, at 1 %0d times, open %0d times",
+             clipped_reads[0], clipped_reads[1], clipped_open_reads);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish(0);
@@ -1055,6 +1145,8 @@ module dfe_tb;
     entry.lower = in_count;
     entry.group = in_count;
     entry.resolved = 1;
+    entry.perform_edge = core_edge;
+    entry.resolve_edge = core_edge;
     writes.push_back(entry);
     shadow_write(address, data);
     model_advance();
@@ -1080,6 +1172,17 @@ module dfe_tb;
       expect_register(delay_address(i), model.read(delay_address(i)), what);
       expect_register(position_address(i), model.read(position_address(i)), what);
     end
+    expect_core_status(int'(shadow_delay_error), what);
+  endtask
+
+  // CORE_STATUS with bit 1 left to the monitor, which checks it wherever the bench knows it
+  task automatic expect_core_status(input int delay_error, input string what);
+    int value;
+    bit status;
+    read_register(ADDR_CORE_STATUS, value, status);
+    if (!status || (value & 16'hFFFD) != delay_error)
+      fail($sformatf("%s: CORE_STATUS read %04h (status %b), expected delay_error %0d", what, value & 16'hFFFF,
+                     status, delay_error));
   endtask
 
   // WORKLOAD
@@ -1237,11 +1340,11 @@ module dfe_tb;
     int unused[6] = '{8'h07, 8'h0F, 8'h1B, 8'h1F, 8'h2E, 8'hFF};
 
     // one register of each class written and read back
-    expect_register(ADDR_ID, 16'hDF00 + num_regions, "ID");
+    expect_register(ADDR_ID, id_value(), "ID");
     ring_write(ADDR_ID, 16'h1234);
-    expect_register(ADDR_ID, 16'hDF00 + num_regions, "ID after a write");
+    expect_register(ADDR_ID, id_value(), "ID after a write");
     expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS");
-    expect_register(ADDR_CORE_STATUS, 0, "CORE_STATUS");
+    expect_core_status(0, "CORE_STATUS");
     ring_write(ADDR_CONTROL, 32'h15);
     expect_register(ADDR_CONTROL, 16'h15, "CONTROL");
     ring_write(ADDR_CONTROL, 32'hFFE9);
@@ -1738,12 +1841,12 @@ module dfe_tb;
 
     // and during idle, with traffic between the error and its clear
     ring_write(delay_address(3), 71);
-    expect_register(ADDR_CORE_STATUS, 1, "delay_error after an idle write of 71");
+    expect_core_status(1, "delay_error after an idle write of 71");
     expect_register(delay_address(3), 600, "DELAY after an idle write of 71");
     play("1111111111");
     core_cycles(30);
     ring_write(ADDR_CORE_STATUS, 1);
-    expect_register(ADDR_CORE_STATUS, 0, "delay_error after its clear");
+    expect_core_status(0, "delay_error after its clear");
 
     // one step outside each end on every region, during idle
     for (int i = 0; i < num_regions; i++) begin
@@ -1785,13 +1888,261 @@ module dfe_tb;
   task automatic range_write(input int region, input int delay);
     bit bad = delay < DELAY_MIN || delay > DELAY_MAX;
     ring_write(delay_address(region), delay);
-    expect_register(ADDR_CORE_STATUS, int'(bad), "delay_error");
+    expect_core_status(int'(bad), "delay_error");
     if (bad) begin
       ring_write(ADDR_CORE_STATUS, 1);
-      expect_register(ADDR_CORE_STATUS, 0, "delay_error after its clear");
+      expect_core_status(0, "delay_error after its clear");
     end
   endtask
 
+  // CORE_STATUS.CLIPPED
+  // Region 0 keeps its reset delay of 72 symbols (12 groups) and gets c0 = 2047, with LMS and
+  // tracking off and threshold 7. Only a symbol of reliability 7 is then fed back, so a marker
+  // sample of 511 in one lane gives S >>> 4 = 383 in the same lane 12 groups later, and a slicer
+  // decision at -512 or 511 gives -384 or 383 after another 12. A sample of 0 elsewhere decides
+  // with reliability 0 and feeds back nothing.
+  localparam int CLIP_MARKER = 511;
+
+  task automatic clip_setup();
+    settle();
+    pulse_core_reset(min_core_reset_cycles());
+    core_resets++;
+    wait_core_ready();
+    ring_write(ADDR_CONTROL, 32'h1C);
+    ring_write(coef_address(0, 0), 2047);
+  endtask
+
+  function automatic logic [59:0] lane_sample(int lane, int value);
+    logic [59:0] samples = '0;
+    samples[10*lane+:10] = value[9:0];
+    return samples;
+  endfunction
+
+  function automatic logic [59:0] all_lanes(int value);
+    logic [59:0] samples;
+    for (int k = 0; k < LANES; k++) samples[10*k+:10] = value[9:0];
+    return samples;
+  endfunction
+
+  function automatic void queue_cycle(bit valid, logic [59:0] samples);
+    if (script.size() != script_samples.size()) fail("bench: scripted samples out of step with the script");
+    script.push_back(valid);
+    script_samples.push_back(samples);
+  endfunction
+
+  task automatic play_queued();
+    wait (script.size() == 0);
+    settle();
+  endtask
+
+  // One group with the value in the lane, then 11 groups of zeros, for each value
+  task automatic clip_groups(input int lane, input int values[$]);
+    @(negedge core_clk);
+    foreach (values[v]) begin
+      queue_cycle(1, lane_sample(lane, values[v]));
+      repeat (11) queue_cycle(1, '0);
+    end
+    play_queued();
+  endtask
+
+  // Read in idle, where the model must give the value that the test is built for
+  task automatic expect_clipped(input bit want, input string what);
+    int mask;
+    int value;
+    if (!core_quiet()) fail($sformatf("bench: %s read in traffic", what));
+    value = core_status_value(READ_EXACT, mask);
+    if (mask != 16'hFFFF || value[1] != want)
+      fail($sformatf("bench: %s: the model gives clipped %0d (mask %04h), the test is built for %0d", what,
+                     value[1], mask, want));
+    expect_register(ADDR_CORE_STATUS, (int'(want) << 1) | int'(shadow_delay_error), what);
+  endtask
+
+  // Each lane alone at both ends of the slicer input: -512 and 511 are taken, -513 and 512 clip.
+  // The core reset ahead of each lane clears the clip of the lane before.
+  task automatic clip_lanes();
+    for (int lane = 0; lane < LANES; lane++) begin
+      clip_setup();
+      expect_clipped(0, "clipped after a core reset");
+      clip_groups(lane, '{CLIP_MARKER, -129, 127});
+      expect_clipped(0, $sformatf("clipped after -512 and 511 in lane %0d", lane));
+      clip_groups(lane, '{-130});
+      expect_clipped(1, $sformatf("clipped after -513 in lane %0d", lane));
+      ring_write(ADDR_CORE_STATUS, 2);
+      expect_clipped(0, $sformatf("clipped after its clear, lane %0d", lane));
+      clip_groups(lane, '{128});
+      expect_clipped(1, $sformatf("clipped after 512 in lane %0d", lane));
+    end
+  endtask
+
+  // Bubbles inside blocks of 12 groups whose lane sums are all 6141 or all -6141 present samples
+  // of -512 and 511, which would saturate the slicer input with the sums of either neighbour.
+  task automatic clip_bubbles();
+    clip_setup();
+    @(negedge core_clk);
+    repeat (12) queue_cycle(1, all_lanes(CLIP_MARKER));
+    for (int g = 12; g < 36; g++) begin
+      queue_cycle(1, '0);
+      if (g % 12 > 0 && g % 12 < 10)
+        repeat (1 + g % 3) queue_cycle(0, all_lanes((g < 24) ? -512 : 511));
+    end
+    play_queued();
+    expect_clipped(0, "clipped after saturating samples in bubbles");
+
+    // the next block clips once, in lane 2 between bubbles
+    @(negedge core_clk);
+    for (int g = 36; g < 48; g++) begin
+      queue_cycle(1, (g == 40) ? lane_sample(2, -200) : '0);
+      if (g % 12 > 0 && g % 12 < 10) queue_cycle(0, all_lanes(-512));
+    end
+    play_queued();
+    expect_clipped(1, "clipped after a group that clips between bubbles");
+
+    // bubbles behind a sample that would clip with the sums of the group after them
+    clip_setup();
+    @(negedge core_clk);
+    for (int g = 0; g < 36; g++) begin
+      queue_cycle(1, (g == 12) ? all_lanes(CLIP_MARKER) : (g == 23) ? all_lanes(-200) : '0);
+      if (g == 23) repeat (2) queue_cycle(0, '0);
+    end
+    play_queued();
+    expect_clipped(0, "clipped after samples held through bubbles");
+  endtask
+
+  // A clip, then writes that must leave it: every other register with bit 1 of the data set,
+  // CORE_STATUS with bit 1 clear, and a ring reset
+  task automatic clip_writes();
+    int addresses[$] = '{ADDR_ID, ADDR_RING_STATUS, ADDR_CONTROL, ADDR_TRACK_THRESHOLD, ADDR_WRITE_GROUP_LOW,
+                         ADDR_WRITE_GROUP_HIGH, 8'h07, 8'h0A, delay_address(0), coef_address(0, 0),
+                         coef_address(0, 1), 8'h22, 8'h42, 8'h82, position_address(0), drift_address(0)};
+    int data[$] = '{16'hFFFF, 16'h0002, 16'h001E, 16'h0402, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 74, 2047,
+                    16'h0002, 16'h0002, 16'h0002, 16'hFFFF, 16'hFFFF, 16'hFFFF};
+    clip_setup();
+    clip_groups(0, '{CLIP_MARKER, -200});
+    expect_clipped(1, "clipped after -583 in lane 0");
+    expect_register(ADDR_ID, id_value(), "ID of revision 1");
+    foreach (addresses[a]) begin
+      ring_write(addresses[a], data[a]);
+      expect_clipped(1, $sformatf("clipped after a write of %04h to 0x%02h", data[a], addresses[a]));
+    end
+    ring_write(ADDR_CONTROL, 32'h1C);
+    ring_write(ADDR_TRACK_THRESHOLD, 1024);
+    ring_write(delay_address(0), 72);
+    ring_write(coef_address(0, 1), 0);
+    ring_write(8'h22, 0);
+    ring_write(8'h42, 0);
+
+    ring_write(ADDR_CORE_STATUS, 16'h0001);
+    expect_clipped(1, "clipped after a write of 0001 to CORE_STATUS");
+    ring_write(ADDR_CORE_STATUS, 16'hFFFD);
+    expect_clipped(1, "clipped after a write of FFFD to CORE_STATUS");
+    pulse_ring_reset(4);
+    ring_cycles(2);
+    expect_clipped(1, "clipped after a ring reset");
+    expect_register(ADDR_RING_STATUS, 16'h8, "RING_STATUS after a ring reset");
+
+    // beside delay_error, each bit cleared on its own and both together
+    ring_write(delay_address(1), 71);
+    expect_clipped(1, "clipped beside delay_error");
+    ring_write(ADDR_CORE_STATUS, 16'h0002);
+    expect_clipped(0, "clipped cleared beside delay_error");
+    ring_write(ADDR_CORE_STATUS, 16'h0001);
+    expect_clipped(0, "CORE_STATUS after both clears");
+    clip_groups(1, '{CLIP_MARKER, 200});
+    expect_clipped(0, "clipped after 200 - 383 in lane 1");
+    clip_groups(1, '{CLIP_MARKER, -200});
+    expect_clipped(1, "clipped after -583 in lane 1");
+    ring_write(delay_address(1), 1501);
+    ring_write(ADDR_CORE_STATUS, 16'h0003);
+    expect_clipped(0, "CORE_STATUS after a write of 0003");
+  endtask
+
+  // A clear in full-rate traffic with one clip of lane 0 at a chosen distance before it. The
+  // clear acts at E1 of its group g, while group g - 7 is at E8, so a clip of g - 7 stays set and
+  // one of g - 8 is cleared. With a bubble behind the clip, the bubble's slot reaches E8 in the
+  // cycle of the clear at one distance, and must set nothing. The clear's group follows the ring
+  // clock's phase, so each trial aims with the lag of the trial before.
+  task automatic clip_clear_trial(input int clip_at, input int length, input bit bubble,
+                                  output int clear_group, output int start);
+    settle();
+    start = in_count;
+    @(negedge ring_clk);
+    fork
+      begin
+        @(negedge core_clk);
+        for (int i = 0; i < length; i++) begin
+          if (clip_at >= 12 && i == clip_at - 12) queue_cycle(1, lane_sample(0, CLIP_MARKER));
+          else if (clip_at >= 12 && i == clip_at) begin
+            queue_cycle(1, lane_sample(0, -200));
+            if (bubble) queue_cycle(0, lane_sample(0, -200));
+          end
+          // -384 + 384 = 0 decides with reliability 0 and ends the chain of fed-back symbols
+          else if (clip_at >= 12 && i == clip_at + 12) queue_cycle(1, lane_sample(0, -384));
+          else queue_cycle(1, '0);
+        end
+      end
+      ring_write_traced(ADDR_CORE_STATUS, 16'h0002);
+    join
+    play_queued();
+    model_advance();
+    clear_group = model.write_group;
+    if (clear_group < start + 9 || clear_group >= start + length ||
+        in_edges[clear_group] != in_edges[clear_group - 1] + 1)
+      fail($sformatf("bench: clear at group %0d, outside the full-rate traffic from group %0d", clear_group, start));
+  endtask
+
+  // Distances of 4 to 11 groups in turn, with and without the bubble, until both sides of the
+  // boundary have been seen in both
+  task automatic clip_clear_sweep();
+    int lag;
+    int clear_group;
+    int clip_group;
+    int start;
+    int distance;
+    int seen[2][int];
+    bit bubble;
+    string summary;
+    clip_setup();
+    clip_clear_trial(-1, 200, 0, clear_group, start);
+    lag = clear_group - start;
+    expect_clipped(0, "clipped after a clear in traffic");
+    if (lag < 30) fail($sformatf("bench: the clear landed %0d groups into the traffic", lag));
+
+    for (int trial = 0; trial < 96; trial++) begin
+      if (trial >= 32 && seen[0].exists(7) && seen[0].exists(8) && seen[1].exists(7) && seen[1].exists(8)) break;
+      bubble = (trial % 2) == 1;
+      clip_clear_trial(lag - 4 - trial / 2 % 8, lag + 24, bubble, clear_group, start);
+      clip_group = start + lag - 4 - trial / 2 % 8;
+      lag = clear_group - start;
+      // edges between the two E0s: the clip reaches E8 in or after the clear's cycle up to 7
+      distance = in_edges[clear_group] - in_edges[clip_group];
+      expect_clipped(distance <= 7, $sformatf("clipped after a clear at group %0d, clip at group %0d, %0s",
+                                              clear_group, clip_group, bubble ? "bubble behind it" : "no bubble"));
+      seen[bubble][distance] = seen[bubble].exists(distance) ? seen[bubble][distance] + 1 : 1;
+      if (model.clipped) ring_write(ADDR_CORE_STATUS, 16'h0002);
+    end
+    for (int b = 0; b < 2; b++) begin
+      summary = "";
+      foreach (seen[b][d]) summary = {summary, $sformatf(" %0d x%0d", d, seen[b][d])};
+      $display("clear sweep %0s, cycles from clip to clear:%s", (b == 1) ? "with a bubble" : "at full rate", summary);
+      if (!seen[b].exists(7) || !seen[b].exists(8)) fail("bench: the clear sweep missed a clip 7 or 8 cycles ahead");
+    end
+  endtask
+
+  task automatic run_clipped();
+    // WRITE_GROUP after a core reset, before any write
+    settle();
+    pulse_core_reset(min_core_reset_cycles());
+    core_resets++;
+    wait_core_ready();
+    expect_register(ADDR_WRITE_GROUP_HIGH, model.read(ADDR_WRITE_GROUP_HIGH), "WRITE_GROUP_HIGH after a core reset");
+    expect_register(ADDR_WRITE_GROUP_LOW, model.read(ADDR_WRITE_GROUP_LOW), "WRITE_GROUP_LOW after a core reset");
+
+    clip_lanes();
+    clip_bubbles();
+    clip_writes();
+    clip_clear_sweep();
+  endtask
+
   // RING FRAMES
   task automatic run_frames();
     int value;
@@ -2036,19 +2387,26 @@ module dfe_tb;
     pulse_core_reset(min_core_reset_cycles());
     core_resets++;
     wait_core_ready();
-    negative_measure();
+    negative_measure(0);
+
+    // the same with bit 7 set in every magnitude, which leaves m at 672
+    pulse_core_reset(min_core_reset_cycles());
+    core_resets++;
+    wait_core_ready();
+    negative_measure(128);
   endtask
 
   // Every coefficient is negative with bits 2:0 clear, so each magnitude of the measure takes the
   // whole negation, and bit 2 of it stuck at 1 moves m by 4 to 28 (by the tap's weight). Three
   // visits from p = v = 0 at m = 672 carry any such error into the position or the drift read
   // back, in either direction; at other visit counts or values some errors cancel in bits 17:2.
-  // LMS is off and no move is possible, so m stays as written.
-  task automatic negative_measure();
+  // LMS is off and no move is possible, so m stays as written. An offset common to all the
+  // magnitudes of a region cancels in m, since the weights add up to zero.
+  task automatic negative_measure(input int offset);
     int values[8];
     int visits_before = model.visits;
     for (int i = 0; i < num_regions; i++) begin
-      for (int j = 0; j < TAPS; j++) values[j] = -8 * (1 + i + j);
+      for (int j = 0; j < TAPS; j++) values[j] = -offset - 8 * (1 + i + j);
       load_coefficients(i, values);
     end
     ring_write(ADDR_TRACK_THRESHOLD, 16'hFFFF);
@@ -2227,7 +2585,7 @@ module dfe_tb;
             wait_core_ready();
           end
         end
-        default: ring_write(ADDR_CORE_STATUS, 1);
+        default: ring_write(ADDR_CORE_STATUS, 1 + step % 3);
       endcase
       core_cycles(50 + $urandom_range(250));
     end
@@ -2272,7 +2630,12 @@ module dfe_tb;
       "ring_reset": run_ring_reset();
       "resets": run_resets();
       "writes": run_writes();
-      "range": run_range();
+      "range": begin
+        run_range();
+        // With +clipped the run goes on with CORE_STATUS.clipped, from a core reset.
+        if ($test$plusargs("clipped")) run_clipped();
+      end
+      "clipped": run_clipped();
       "frames": run_frames();
       "tracker": run_tracker();
       "random": run_random();
