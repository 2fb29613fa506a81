Credit guard, on top of the late writeback rule: a writeback that may find the command queue full in
its X3 cycle is retried in its own reply slot. Its opcode bit is cleared as it enters R2, so that X3
takes it as an unknown opcode and retries it under S6, and no command is written over an
unacknowledged one. The guard is off in the last cycle of a core flush, because the free count jumps
from 0 to 63 at the edge that ends it. Apply from the repository root with patch -p1 to a copy of the
tree that already carries eco/rtl.patch.

diff -ru a/rtl/pe_action.sv b/rtl/pe_action.sv
--- a/rtl/pe_action.sv
+++ b/rtl/pe_action.sv
@@ -101,6 +101,7 @@
     output logic [127:0]           cmd_data,
     input  logic [6:0]             cmd_free,
     input  logic [6:0]             cmd_sequence,
+    input  logic                   cmd_flush_end,
     input  logic                   reply_valid,
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [127:0]           reply_data,
@@ -208,6 +209,9 @@
     logic [3:0]  r2_bank_select;
     logic [31:0] source_bit;
 
+    // Credit guard
+    logic        command_full_ahead;
+
     // Firmware-started action register
     action_state_t action_state;
     action_kind_t  action_kind;
@@ -380,13 +384,19 @@
         end
     end
 
+    // Clear a writeback's opcode bit when the command queue may be full at its X3, so that X3 reads an
+    // unknown opcode and S6 retries it with no effect. Below 16 free slots only a writeback now in X3 can
+    // take one first, and a ring stop that keeps its credit never gets this low. The count jumps from 0
+    // to 63 as a core flush ends, so the guard stays off in the flush's last cycle and lets X3 decide.
+    assign command_full_ahead = (cmd_free <= 7'(cmd_valid) + 7'(writeback)) & !cmd_flush_end;
+
     always_ff @(posedge clk) begin
         r2_reply_source <= d1_reply_source;
         r2_reply_tid <= d1_reply_tid;
         r2_word <= d1_word;
         r2_window_hit <= d1_window_hit;
         r2_class <= d1_class;
-        r2_operation <= d1_operation;
+        r2_operation <= {d1_operation[5:4], d1_operation[3] & !command_full_ahead, d1_operation[2:0]};
         r2_bank_select <= 4'b0001 << d1_word[10:9];
     end
 
diff -ru a/rtl/pe_fwq.sv b/rtl/pe_fwq.sv
--- a/rtl/pe_fwq.sv
+++ b/rtl/pe_fwq.sv
@@ -9,6 +9,7 @@
     /* verilator lint_on UNUSEDSIGNAL */
     output logic [6:0]   cmd_free,
     output logic [6:0]   cmd_sequence,
+    output logic         cmd_flush_end,
     output logic         reply_valid,
     output logic [127:0] reply_data,
     input  logic         reply_pop,
@@ -193,6 +194,9 @@
         end
     end
 
+    // Mark the last cycle of a core flush, after which the free count jumps from 0
+    assign cmd_flush_end = core_state == CORE_RESET_COMMAND;
+
     // Hold each command one cycle before its SRAM write
     assign command_accept = cmd_valid & (core_state == CORE_RUN);
 
diff -ru a/rtl/pe_ingress.sv b/rtl/pe_ingress.sv
--- a/rtl/pe_ingress.sv
+++ b/rtl/pe_ingress.sv
@@ -302,7 +302,7 @@
         end
     end
 
-    // Y4 reply pins; a writeback is retried only by the late rule
+    // Y4 reply pins; a writeback is retried only by the late rule and the credit guard
     always_ff @(posedge clk) begin
         if (reset) begin
             rs_valid <= 1'b0;
diff -ru a/rtl/skagway_pe.sv b/rtl/skagway_pe.sv
--- a/rtl/skagway_pe.sv
+++ b/rtl/skagway_pe.sv
@@ -198,6 +198,7 @@
     logic [127:0] cmd_data;
     logic [6:0]   cmd_free;
     logic [6:0]   cmd_sequence;
+    logic         cmd_flush_end;
     logic         reply_valid;
     logic [127:0] reply_data;
     logic         reply_pop;
@@ -552,6 +553,7 @@
         .cmd_data               (cmd_data),
         .cmd_free               (cmd_free),
         .cmd_sequence           (cmd_sequence),
+        .cmd_flush_end          (cmd_flush_end),
         .reply_valid            (reply_valid),
         .reply_data             (reply_data),
         .reply_pop              (reply_pop),
@@ -606,6 +608,7 @@
         .cmd_data      (cmd_data),
         .cmd_free      (cmd_free),
         .cmd_sequence  (cmd_sequence),
+        .cmd_flush_end (cmd_flush_end),
         .reply_valid   (reply_valid),
         .reply_data    (reply_data),
         .reply_pop     (reply_pop),
