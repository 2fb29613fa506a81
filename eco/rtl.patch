Late writeback rule: a correct writeback in a local or remote window whose CAM hit in X3 is a
firmware-handled eviction that does not list its source as a holder is retried instead of accepted.
Apply from the repository root to a copy of the frozen tree with patch -p1.

diff -ru a/rtl/pe_action.sv b/rtl/pe_action.sv
--- a/rtl/pe_action.sv
+++ b/rtl/pe_action.sv
@@ -127,6 +127,7 @@
     output logic                   x3_is_writeback,
     output logic                   x3_cam_hit,
     output logic                   x3_retry_other,
+    output logic                   x3_writeback_retry,
     output logic [4:0]             x3_reply_source,
     output logic [15:0]            x3_reply_tid,
 
@@ -315,11 +316,11 @@
     logic [37:0] payload_fields;
 
     // ECO signals, kept as named registers after forwarding; the late rule reads them
-    /* verilator lint_off UNUSEDSIGNAL */
     (* keep *) logic x3_hit_fw_eviction;
+    /* verilator lint_off UNUSEDSIGNAL */
     (* keep *) logic x3_directory_hit;
-    (* keep *) logic x3_requester_sharer;
     /* verilator lint_on UNUSEDSIGNAL */
+    (* keep *) logic x3_requester_sharer;
 
     // Message engine
     logic                   engine_snoop;
@@ -727,6 +728,11 @@
         end
     end
 
+    // Retry a writeback that hits a firmware eviction whose holders leave out its source.
+    // The writeback has already passed X3, so the rule takes only one that wrote no command: a correct
+    // writeback in a local or remote window, whose hit on a busy entry changes nothing else.
+    assign x3_writeback_retry = x3_is_writeback & x3_hit_fw_eviction & !x3_requester_sharer & !cmd_valid;
+
     always_ff @(posedge clk) begin
         if (r2_reply) begin
             x3_reply_source <= r2_reply_source;
diff -ru a/rtl/pe_ingress.sv b/rtl/pe_ingress.sv
--- a/rtl/pe_ingress.sv
+++ b/rtl/pe_ingress.sv
@@ -61,6 +61,7 @@
     input  logic        x3_is_writeback,
     input  logic        x3_cam_hit,
     input  logic        x3_retry_other,
+    input  logic        x3_writeback_retry,
     input  logic [4:0]  x3_reply_source,
     input  logic [15:0] x3_reply_tid
 );
@@ -301,7 +302,7 @@
         end
     end
 
-    // Y4 reply pins; a writeback is never retried
+    // Y4 reply pins; a writeback is retried only by the late rule
     always_ff @(posedge clk) begin
         if (reset) begin
             rs_valid <= 1'b0;
@@ -311,7 +312,7 @@
         end else begin
             rs_valid <= x3_reply;
             if (x3_reply) begin
-                rs_retry <= !x3_is_writeback & (x3_cam_hit | x3_retry_other);
+                rs_retry <= (!x3_is_writeback & (x3_cam_hit | x3_retry_other)) | x3_writeback_retry;
                 rs_src <= x3_reply_source;
                 rs_tid <= x3_reply_tid;
             end
diff -ru a/rtl/skagway_pe.sv b/rtl/skagway_pe.sv
--- a/rtl/skagway_pe.sv
+++ b/rtl/skagway_pe.sv
@@ -110,6 +110,7 @@
     logic        x3_is_writeback;
     logic        x3_cam_hit;
     logic        x3_retry_other;
+    logic        x3_writeback_retry;
     logic [4:0]  x3_reply_source;
     logic [15:0] x3_reply_tid;
 
@@ -286,6 +287,7 @@
         .x3_is_writeback      (x3_is_writeback),
         .x3_cam_hit           (x3_cam_hit),
         .x3_retry_other       (x3_retry_other),
+        .x3_writeback_retry   (x3_writeback_retry),
         .x3_reply_source      (x3_reply_source),
         .x3_reply_tid         (x3_reply_tid)
     );
@@ -568,6 +570,7 @@
         .x3_is_writeback        (x3_is_writeback),
         .x3_cam_hit             (x3_cam_hit),
         .x3_retry_other         (x3_retry_other),
+        .x3_writeback_retry     (x3_writeback_retry),
         .x3_reply_source        (x3_reply_source),
         .x3_reply_tid           (x3_reply_tid),
         .request_parity_error   (request_parity_error),
