--- a/rtl/irl_pipe.sv
+++ b/rtl/irl_pipe.sv
@@ -109,6 +109,7 @@
   logic [8*3-1:0]            classifier_group;
   logic [8*32-1:0]           class_config;
   logic                      stats_clear;
+  logic                      monitor;
   logic                      source_profile_valid;
   logic                      destination_profile_valid;
   logic [PROFILE_INDEX_W-1:0] profile_write_index;
@@ -364,6 +365,7 @@
     .destination_pass       (destination_pass_q),
     .class_pass             (class_pass),
     .grant                  (agg_grant_q),
+    .monitor                (monitor),
     .source_collision       (source_collision),
     .destination_collision  (destination_collision),
     .verdict_valid          (verdict_valid),
@@ -401,6 +403,7 @@
     .classifier_group           (classifier_group),
     .class_config               (class_config),
     .stats_clear                (stats_clear),
+    .monitor                    (monitor),
     .refill_time                (refill_time),
     .class_levels               (class_levels),
     .verdict_counts             (verdict_counts),
--- a/rtl/irl_pipe_regs.sv
+++ b/rtl/irl_pipe_regs.sv
@@ -27,6 +27,7 @@
   output logic [8*3-1:0]             classifier_group,
   output logic [8*32-1:0]            class_config,
   output logic                       stats_clear,
+  output logic                       monitor,                // release 1.2: verdicts allowed, reasons kept
   input  logic [31:0]                refill_time,
   input  logic [8*16-1:0]            class_levels,
   input  logic [8*32-1:0]            verdict_counts,
@@ -39,6 +40,7 @@
   localparam logic [11:0] OFFSET_REFILL = 12'h002;
   localparam logic [11:0] OFFSET_STATS_CLEAR = 12'h003;
   localparam logic [11:0] OFFSET_TIME = 12'h004;
+  localparam logic [11:0] OFFSET_VERDICT_CONTROL = 12'h005;
   localparam logic [11:0] OFFSET_SOURCE_COLLISIONS = 12'h048;
   localparam logic [11:0] OFFSET_DESTINATION_COLLISIONS = 12'h049;
 
@@ -48,6 +50,7 @@
   logic        is_refill;
   logic        is_stats_clear;
   logic        is_time;
+  logic        is_verdict_control;
   logic        is_match;
   logic        is_group;
   logic        is_class_bucket;
@@ -75,6 +78,7 @@
   assign is_refill = request_address == OFFSET_REFILL;
   assign is_stats_clear = request_address == OFFSET_STATS_CLEAR;
   assign is_time = request_address == OFFSET_TIME;
+  assign is_verdict_control = request_address == OFFSET_VERDICT_CONTROL;
   assign is_match = request_address[11:3] == 9'h002;
   assign is_group = request_address[11:3] == 9'h003;
   assign is_class_bucket = request_address[11:3] == 9'h004;
@@ -85,8 +89,8 @@
   assign is_source_profile = request_address[11:6] == 6'h04;
   assign is_destination_profile = request_address[11:6] == 6'h08;
 
-  assign writable = is_threshold || is_decay || is_refill || is_stats_clear || is_match || is_group || is_class_bucket || is_source_profile || is_destination_profile;
-  assign readable = is_threshold || is_decay || is_refill || is_time || is_match || is_group || is_class_bucket || is_class_level || is_verdict_count || is_source_collisions || is_destination_collisions;
+  assign writable = is_threshold || is_decay || is_refill || is_stats_clear || is_verdict_control || is_match || is_group || is_class_bucket || is_source_profile || is_destination_profile;
+  assign readable = is_threshold || is_decay || is_refill || is_time || is_verdict_control || is_match || is_group || is_class_bucket || is_class_level || is_verdict_count || is_source_collisions || is_destination_collisions;
   assign accepted = request_write ? writable : readable;
   assign profile_request = request_valid && request_write && (is_source_profile || is_destination_profile);
   assign register_write = request_valid && request_write && accepted && !profile_request;
@@ -132,6 +136,16 @@
 
   assign stats_clear = register_write && is_stats_clear && request_data[0];
 
+  // VERDICT CONTROL
+  // A register of its own, so that no write of a policy register can change the mode.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      monitor <= 1'b0;
+    end else if (register_write && is_verdict_control) begin
+      monitor <= request_data[0];
+    end
+  end
+
   // READ DATA
   always_comb begin
     read_value = 32'd0;
@@ -147,6 +161,9 @@
     if (is_time) begin
       read_value = refill_time;
     end
+    if (is_verdict_control) begin
+      read_value = {31'd0, monitor};
+    end
     if (is_match) begin
       read_value = classifier_match[32*entry +: 32];
     end
--- a/rtl/irl_regs.sv
+++ b/rtl/irl_regs.sv
@@ -31,7 +31,7 @@
 
   localparam int CLASSES = 1 << CLASS_W;
   localparam logic [15:0] BLOCK_NUMBER = 16'h1C1D;
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
   localparam logic [3:0] TARGET_BROADCAST = 4'd8;
   localparam logic [3:0] TARGET_TOP = 4'd15;
 
--- a/rtl/irl_tap.sv
+++ b/rtl/irl_tap.sv
@@ -20,7 +20,7 @@
   input  logic [PIPES*MACROS_PER_PIPE-1:0] mbist_fail       // clk, stable while done is set
 );
 
-  localparam logic [3:0] VERSION = 4'h1;
+  localparam logic [3:0] VERSION = 4'h2;
   localparam logic [27:0] IDCODE_PART = 28'h1C1_D001;        // part number, maker code and marker bit
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
--- a/rtl/irl_verdict.sv
+++ b/rtl/irl_verdict.sv
@@ -13,6 +13,7 @@
   input  logic                destination_pass,
   input  logic                class_pass,
   input  logic                grant,                  // stage 12
+  input  logic                monitor,                // every valid verdict allowed
   input  logic                source_collision,
   input  logic                destination_collision,
   output logic                verdict_valid,          // stage 13
@@ -72,7 +73,7 @@
       verdict_reason <= REASON_ALLOW;
     end else begin
       verdict_valid <= valid_q[12];
-      verdict_allow <= valid_q[12] && (final_reason == REASON_ALLOW);
+      verdict_allow <= valid_q[12] && (monitor || (final_reason == REASON_ALLOW));
       verdict_reason <= valid_q[12] ? final_reason : REASON_ALLOW;
     end
   end
