Credit guard bench case: test=credit_overrun checks the metal revision's guard against beats sent past
the ring stop's credit, and also runs inside the review run, since the bench already has the twelve
runs that sign-off allows. Apply from the repository root with patch -p1 to a copy of the tree after
rtl.patch, tb.patch and guard_rtl.patch. It changes tb/ alone, so it also applies without guard_rtl.patch.

diff -ruN a/tb/skagway_pe_tb.sv b/tb/skagway_pe_tb.sv
--- a/tb/skagway_pe_tb.sv
+++ b/tb/skagway_pe_tb.sv
@@ -405,6 +405,27 @@
   pending_t fw_pending[$];
   longint last_fw_send = -1000;
 
+  // ------------------------------------------------------------------
+  // Bench state: credit guard
+  // ------------------------------------------------------------------
+
+  // Per sample edge: the commands that its request wrote, and 2 when it was a writeback that the guard
+  // let through, 1 when that is not known, 0 otherwise.
+  int edge_commands[longint];
+  int edge_writeback[longint];
+  longint deciding_edge = -1;
+  bit slot_silent[longint];
+  bit flush_held = 1'b0;
+  bit overrun_watch = 1'b0;
+  int overrun_beats = 0;
+  int silent_beats = 0;
+  int full_ready_low = 0;
+  int guard_retries[string];
+  int replies_applied = 0;
+  longint last_reply_edge = -1;
+  longint core_ready_edge = -1;
+  int resent_commands = 0;
+
   // acknowledgments waiting for sa_*
   typedef struct {
     longint due;
@@ -487,6 +508,9 @@
     core_synced = 1'b0;
     fw_expect_reset = 1'b1;
     rq_current = null;
+    edge_commands.delete();
+    edge_writeback.delete();
+    flush_held = 1'b0;
   endfunction
 
   // ------------------------------------------------------------------
@@ -554,7 +578,7 @@
       r.bad_parity = made.bad_parity;
       r.bad_lanes = made.bad_lanes;
       r.due = made.due;
-      r.resend = 1'b1;
+      r.resend = !r.once;
       if (r.opcode == OP_WRITEBACK && !r.bad_parity)
         set_node_state(r.node, r.block, ST_I);
       outstanding[node_key(r.node, r.block)] = r;
@@ -667,6 +691,48 @@
     return worst;
   endfunction
 
+  // acknowledgments that may have reached the core by edge e
+  function automatic int acks_by(longint e);
+    int acks;
+    acks = ack_sure_count;
+    foreach (ack_send_cycle[i])
+      if (ack_send_cycle[i] <= e && ack_send_value[i] > acks)
+        acks = ack_send_value[i];
+    return acks;
+  endfunction
+
+  // most command slots that can be free now
+  function automatic int command_free_high();
+    if (flush_held)
+      return fw_in_reset ? 0 : 64;
+    return 64 - command_next - expected_q.size() + ack_sent_count;
+  endfunction
+
+  // The guard counts the free slots after edge n+1 and the writeback sampled at n-1. It returns 2 when
+  // it must retry a writeback sampled at n, 1 when it may, 0 when it must not.
+  function automatic int guard_state(longint n, output int free_high);
+    int ahead;
+    int written;
+    int free_low;
+    if (flush_held) begin
+      free_high = fw_in_reset ? 0 : 64;
+      return fw_in_reset ? 2 : 1;
+    end
+    ahead = edge_writeback.exists(n - 1) ? edge_writeback[n - 1] : 0;
+    written = command_next + expected_q.size();
+    if (edge_commands.exists(n - 1))
+      written -= edge_commands[n - 1];
+    free_high = 64 - written + acks_by(n + 1);
+    free_low = 64 - written - (fw_expect_reset ? 1 : 0) - floating_q.size() - generated_possible + ack_sure_count;
+    if (command_uncertain)
+      free_low = 0;
+    if (free_high <= 0 || (free_high == 1 && ahead == 2))
+      return 2;
+    if (free_low >= 2 || (free_low == 1 && ahead == 0))
+      return 0;
+    return 1;
+  endfunction
+
   function automatic bit firmware_window_open();
     return fw_pending.size() != 0 || cycle - last_fw_send < 64;
   endfunction
@@ -859,8 +925,11 @@
     end
     if (a.request == null)
       floating_q.push_back(c);
-    else
+    else begin
       expected_q.push_back(c);
+      if (deciding_edge >= 0)
+        edge_commands[deciding_edge]++;
+    end
   endfunction
 
   // a writeback sampled at n, always accepted
@@ -980,6 +1049,8 @@
     c.class_known = window_class != CLASS_NONE;
     c.raw = r.data;
     expected_q.push_back(c);
+    if (deciding_edge >= 0)
+      edge_commands[deciding_edge]++;
     return c;
   endfunction
 
@@ -1042,6 +1113,58 @@
     end
   endfunction
 
+  function automatic string writeback_kind(Request r, int route);
+    int window_class;
+    window_class = window_class_of(r.block);
+    if (route == ROUTE_PARITY)
+      return "wrong lane parity";
+    if (route == ROUTE_REQUEST)
+      return "firmware-only window";
+    if (route == ROUTE_ERROR)
+      return window_class == CLASS_IO ? "I/O window" : "no window";
+    if (directory_parity_bad(r.block))
+      return "directory parity error in the set";
+    return window_class == CLASS_REMOTE ? "correct, remote window" : "correct, local window";
+  endfunction
+
+  // check a writeback's reply against the credit guard; 1 when the guard retried it
+  function automatic bit guard_retried(Request r, longint n, bit retry, int route);
+    int state;
+    int free_high;
+    int late;
+    state = guard_state(n, free_high);
+    edge_writeback[n] = 2;
+    if (!retry) begin
+      if (state == 2)
+        fail($sformatf("WRITEBACK from node %0d tid %h sampled at %0d accepted with at most %0d command slots free%s",
+                       r.node, r.tid, n, free_high, free_high > 0 ? " behind a writeback" : ""));
+      return 1'b0;
+    end
+    if (state == 0)
+      return 1'b0;
+
+    // a retry that the late rule may also explain leaves the writeback ahead of the next one unknown
+    late = late_rule_state(r, n, route);
+    edge_writeback[n] = state == 1 && late != 0 ? 1 : 0;
+    if (state == 2 || late == 0) begin
+      string reason;
+      if (free_high > 0)
+        reason = "one free behind a writeback";
+      else
+        reason = "none free";
+      guard_retries[{reason, ": ", writeback_kind(r, route)}]++;
+    end
+    r.retries++;
+    if (r.retries > 3000)
+      fail($sformatf("WRITEBACK from node %0d tid %h block %h retried 3000 times", r.node, r.tid, r.block));
+    if (r.resend) begin
+      r.due = cycle + $urandom_range(12, 1);
+      ring_q.push_back(r);
+    end else
+      node_settled(r);
+    return 1'b1;
+  endfunction
+
   task automatic decide(Request r, longint n, bit retry);
     int window_class;
     int alternative;
@@ -1065,8 +1188,10 @@
                      n, r.node, r.tid, r.opcode, r.block, retry, busy_state(r.block, n), bank_of(r.block),
                      bank_pressure(bank_of(r.block), n)));
 
-    // writebacks are accepted, parity errors included, unless the late writeback rule retries them
+    // writebacks are accepted, parity errors included, unless the credit guard or the late writeback rule retries them
     if (r.opcode == OP_WRITEBACK) begin
+      if (guard_retried(r, n, retry, route))
+        return;
       if (late_writeback_retried(r, n, retry, route))
         return;
       r.accepted = 1'b1;
@@ -1210,17 +1335,36 @@
     Request r;
     longint n;
     bit optional;
+    bit silent;
     n = cycle - 5;
     r = slot_request.exists(n) ? slot_request[n] : null;
     optional = slot_optional.exists(n) ? slot_optional[n] : 1'b0;
+    silent = slot_silent.exists(n) ? slot_silent[n] : 1'b0;
     if (r != null) begin
       slot_request.delete(n);
       slot_optional.delete(n);
+      slot_silent.delete(n);
     end
+    edge_commands.delete(n - 4);
+    edge_writeback.delete(n - 4);
     if (core_in_reset || (core_release_cycle >= 0 && cycle < core_release_cycle + 4))
       return;
     if (cycle < core_assert_cycle + 3)
       return;
+
+    // a beat sampled before the directory clear ended is not taken
+    if (silent && r != null) begin
+      if (rs_valid)
+        fail($sformatf("reply to the beat of node %0d tid %h sampled at %0d, before the directory clear ended",
+                       r.node, r.tid, n));
+      silent_beats++;
+      if (r.resend) begin
+        r.due = cycle + $urandom_range(12, 1);
+        ring_q.push_back(r);
+      end else
+        node_settled(r);
+      return;
+    end
     if (rs_valid) begin
       if (r == null) begin
         fail("rs_valid high in a slot with no request sampled at edge n");
@@ -1238,7 +1382,9 @@
         if (!rs_retry)
           measured_accepted++;
       end
+      deciding_edge = n;
       decide(r, n, rs_retry);
+      deciding_edge = -1;
     end else if (r != null && !optional) begin
       fail($sformatf("request node %0d tid %h sampled at %0d has no reply at edge %0d", r.node, r.tid, n, n + 4));
     end
@@ -1622,6 +1768,7 @@
     if (fw_expect_reset) begin
       if (kind == CMD_RESET) begin
         fw_expect_reset = 1'b0;
+        flush_held = 1'b0;
         command_base = number;
         command_history[0] = d;
         command_next = 1;
@@ -1654,6 +1801,7 @@
           command_uncertain = 1'b0;
         end
         resend_expect = index + 1;
+        resent_commands++;
         if (take)
           firmware_take(d, index);
         return;
@@ -1875,7 +2023,6 @@
     entry = int'(work.command[16:11]);
     case (kind)
       CMD_RESET: begin
-        work_q.delete();
         for (int i = 0; i < stale_replies_on_reset; i++) begin
           word = make_reply(RPL_DONE, 1'b0, 0, (i * 7 + 3) % pat_depth);
           word[65:62] = 4'(MSG_FW_DONE);
@@ -1961,6 +2108,8 @@
   task automatic apply_reply(logic [127:0] d, longint at, bit lazy);
     int kind;
     kind = int'(d[3:0]);
+    replies_applied++;
+    last_reply_edge = at;
     if (trace)
       note($sformatf("reply handed to the slice: %h", d));
     if (d[11]) begin
@@ -2191,8 +2340,10 @@
                          cycle - core_release_cycle));
         core_clearing = 1'b0;
         core_ready_seen = 1'b1;
+        core_ready_edge = cycle;
+        flush_held = 1'b0;
         outputs_known = 1'b0;
-      end else if (sa_ready !== 1'b0 && cycle > core_release_cycle + 1)
+      end else if (sa_ready !== 1'b0 && cycle > core_release_cycle + 1 && !(flush_held && cycle > core_release_cycle + 256))
         fail("sa_ready high during the directory clear");
       if (cycle > core_release_cycle + 2000)
         fail("rq_ready did not rise within 2000 cycles of rst_n release");
@@ -2220,6 +2371,13 @@
       slot_request[cycle] = rq_current;
       slot_optional[cycle] = 1'b0;
       rq_current.sampled = cycle;
+
+      // Beats up to 256 edges after rst_n rises come before the clear ends, and the edges just after
+      // may fall on either side of it.
+      slot_silent[cycle] = core_clearing && cycle <= core_release_cycle + 256;
+      if (core_clearing && !slot_silent[cycle] && cycle <= core_release_cycle + 270)
+        slot_optional[cycle] = 1'b1;
+      edge_writeback[cycle] = rq_current.opcode == OP_WRITEBACK && !slot_silent[cycle] ? 1 : 0;
       if (trace)
         note($sformatf("sampled node %0d tid %h op %0d block %h, rq_ready now %0d copies %0d %0d",
                        rq_current.node, rq_current.tid, rq_current.opcode, rq_current.block, rq_ready,
@@ -2343,6 +2501,14 @@
         fail($sformatf("rq_ready high with at most %0d command-queue entries free", command_max));
     end
 
+    // rq_ready stays low while fewer than 8 command slots can be free
+    if (overrun_watch && !core_in_reset) begin
+      if (rq_ready === 1'b1 && command_free_high() < 8)
+        fail($sformatf("rq_ready high with at most %0d command entries free", command_free_high()));
+      if (rq_ready === 1'b0 && command_free_high() == 0)
+        full_ready_low++;
+    end
+
     // traffic
     if (!core_in_reset)
       take_issued();
@@ -2372,7 +2538,9 @@
       // report beats past the credit
       if (next != null && !allowed) begin
         ring_overrun--;
-        note($sformatf("beat of node %0d tid %h sent past the ring stop's credit", next.node, next.tid));
+        overrun_beats++;
+        if (trace)
+          note($sformatf("beat of node %0d tid %h sent past the ring stop's credit", next.node, next.tid));
       end
       if (next != null) begin
         rq_valid <= 1'b1;
@@ -2686,6 +2854,9 @@
     core_release_cycle = -1;
     outputs_known = 1'b0;
     model_core_reset();
+
+    // with the firmware side in reset the queue flush stays open
+    flush_held = fw_in_reset;
     note("rst_n asserted");
   endtask
 
@@ -2782,12 +2953,19 @@
   // registers at rest: nothing in flight, every command acknowledged
   task automatic check_status_idle();
     logic [31:0] status;
-    logic [31:0] value;
     wait_cycles(100);
     apb_read(REG_STATUS, status);
     if (status[0] !== 1'b1 || int'(status[6:1]) != pat_depth || int'(status[14:8]) != 64 || status[16] !== 1'b1)
       fail($sformatf("STATUS %h at rest, expected clear done, %0d free PAT entries, 64 free command entries, in sync",
                      status, pat_depth));
+    check_error_registers();
+    note($sformatf("at rest: STATUS %h, parity %0d, no window %0d..%0d", status, expect_parity_count,
+                   expect_no_window_min, expect_no_window_max));
+  endtask
+
+  // counters and ERROR_STATUS against the errors made so far
+  task automatic check_error_registers();
+    logic [31:0] value;
     apb_read(REG_REQUEST_PARITY_COUNT, value);
     if (int'(value) != expect_parity_count)
       fail($sformatf("REQUEST_PARITY_COUNT %0d, expected %0d", value, expect_parity_count));
@@ -2806,8 +2984,6 @@
         (expect_dropped_min > 0 && value[3] !== 1'b1) || (expect_dropped_max == 0 && value[3] !== 1'b0) ||
         value[31:4] != 0)
       fail($sformatf("ERROR_STATUS %h does not match the errors made", value));
-    note($sformatf("at rest: STATUS %h, parity %0d, no window %0d..%0d", status, expect_parity_count,
-                   expect_no_window_min, expect_no_window_max));
   endtask
 
   // bring every domain out of reset, program the standard windows and sync firmware
@@ -3968,15 +4144,12 @@
     check_status_idle();
   endtask
 
-  // Owners' parity writebacks in the last credited beats, then, with overrun set, beats past the ring
-  // stop's credit to reach 1 and 0 free entries, since a credited ring stop leaves at least 2 free at a
-  // writeback's X3. Beats past the credit break the handshake, so the overrun runs only as its own test.
-  task automatic review_parity_writebacks_short_queue(bit overrun);
+  // Owners' parity writebacks in the last credited beats
+  task automatic review_parity_writebacks_short_queue();
     logic [41:0] owned[$];
-    int seen;
 
     phase = "R5-3 owners take their blocks";
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 3; i++) begin
       owned.push_back(fresh_block(i & 1, i & 3, 160 + i));
       obtain(3 + i, owned[i], i & 1 ? OP_READ_SHARED : OP_READ_EXCL);
     end
@@ -3984,36 +4157,7 @@
 
     // the last credited beats leave 1 free
     short_queue_burst(owned, 0);
-    if (!overrun) begin
-      read_freed_blocks(owned, 0, 3);
-      return;
-    end
-
-    // decide one with 1 entry free
-    phase = "R5-3 parity writeback with 1 command entry free";
-    seen = parity_commands_seen;
-    ring_overrun = 1;
-    void'(issue(6, owned[3], OP_WRITEBACK, 2, 4'b1000));
-    wait_cycles(2);
-    wait_ring_empty();
-    wait_parity_command(seen + 1);
-    expect_command_free(0, "after the writeback decided with 1 free");
-    read_freed_blocks(owned, 0, 4);
-
-    // Decide one with the queue full. Its command has no stated outcome, since a credited ring stop
-    // never fills the queue, but STATUS and rq_ready must still count 64 unacknowledged commands.
-    short_queue_burst(owned, 4);
-    phase = "R5-3 parity writeback with no command entry free";
-    seen = commands_seen;
-    ring_overrun = 2;
-    void'(issue(30, fresh_block(3, 3, 191), OP_WRITEBACK, 2));
-    void'(issue(10, owned[7], OP_WRITEBACK, 2, 4'b1000));
-    wait_cycles(2);
-    wait_ring_empty();
-    wait_cycles(200);
-    note($sformatf("%0d commands read by firmware in the 200 cycles after it", commands_seen - seen));
-    expect_command_free(0, "after the writeback decided with none free");
-    read_freed_blocks(owned, 7, 1);
+    read_freed_blocks(owned, 0, 3);
   endtask
 
   // assert rst_n offset cycles after P0 of a parity writeback
@@ -4160,14 +4304,620 @@
     foreach (RESET_OFFSETS[i])
       reset_around_parity_writeback(RESET_OFFSETS[i]);
     check_status_idle();
-    review_parity_writebacks_short_queue(1'b0);
+    review_parity_writebacks_short_queue();
   endtask
 
-  // parity writebacks with the command queue overrun
+  // ------------------------------------------------------------------
+  // Credit overrun: beats past the ring stop's credit against the credit guard
+  // ------------------------------------------------------------------
+
+  int guard_cases[string];
+  int status_reads = 0;
+  int status_free_max = 0;
+
+  function automatic void reached(string name);
+    guard_cases[name]++;
+  endfunction
+
+  // read STATUS until the given edge; no reading may show more than 64 free, or more than can be free
+  task automatic poll_status(longint last_edge);
+    logic [31:0] status;
+    int written;
+    int free;
+    int high;
+    while (cycle < last_edge && !failed) begin
+      written = command_next + expected_q.size();
+      apb_read(REG_STATUS, status);
+      free = int'(status[14:8]);
+      high = flush_held ? (fw_in_reset ? 0 : 64) : 64 - written + ack_sent_count;
+      status_reads++;
+      if (free > status_free_max)
+        status_free_max = free;
+      if (free > 64 || free > high)
+        fail($sformatf("STATUS shows %0d free command entries, at most %0d can be free", free, high));
+    end
+  endtask
+
+  task automatic wait_sampled(Request r);
+    int guard;
+    guard = 0;
+    while (r.sampled == 0) begin
+      @(negedge clk);
+      guard++;
+      if (guard > 2000) begin
+        fail($sformatf("beat of node %0d tid %h was never sampled", r.node, r.tid));
+        return;
+      end
+    end
+  endtask
+
+  // firmware-only writebacks past the credit, one a cycle, each given up by the ring stop after a retry
+  task automatic overrun_stream(int beats, ref Request stream[$]);
+    stream.delete();
+    ring_overrun += beats;
+    for (int i = 0; i < beats; i++) begin
+      Request r;
+      r = issue(i % 32, fresh_block(3, i & 3, 40 + (i >> 2)), OP_WRITEBACK, 2 + i);
+      r.once = 1'b1;
+      stream.push_back(r);
+    end
+  endtask
+
+  // wait for the replies of a list of beats, which must have been sampled one a cycle
+  task automatic wait_replies(Request beats[$], string what);
+    wait_cycles(2);
+    wait_ring_empty();
+    wait_cycles(8);
+    ring_overrun = 0;
+    foreach (beats[i])
+      if (beats[i].sampled != beats[0].sampled + i)
+        fail($sformatf("%s: beat %0d sampled %0d edges after the first, expected %0d", what, i,
+                       beats[i].sampled - beats[0].sampled, i));
+  endtask
+
+  function automatic int count_accepted(Request beats[$]);
+    int count;
+    count = 0;
+    foreach (beats[i])
+      if (beats[i].accepted)
+        count++;
+    return count;
+  endfunction
+
+  // firmware, still paused, acknowledges its oldest command alone
+  task automatic acknowledge_oldest(output longint handed);
+    work_t oldest;
+    int seen;
+    int guard;
+    handed = -1;
+    if (work_q.size() == 0) begin
+      fail("firmware holds no command to acknowledge");
+      return;
+    end
+    oldest = work_q.pop_front();
+    if (oldest.command[17])
+      fail($sformatf("command %h names an entry, so an ACK alone does not finish it", oldest.command));
+    seen = replies_applied;
+    send_reply(make_reply(RPL_ACK, 1'b1, sequence_of(oldest.index), 0), cycle);
+    guard = 0;
+    while (replies_applied == seen) begin
+      @(negedge clk);
+      guard++;
+      if (guard > 400) begin
+        fail("the acknowledgment did not reach the slice");
+        return;
+      end
+    end
+    handed = last_reply_edge;
+    note($sformatf("firmware acknowledges command %0d alone, handed over at edge %0d", sequence_of(oldest.index),
+                   handed));
+  endtask
+
+  // Pause firmware and fill the command queue with firmware-only writebacks: credited ones down to 1
+  // free slot, then two beats past the credit, of which the first takes the last slot.
+  task automatic fill_command_queue();
+    Request burst[$];
+    Request pair[$];
+    logic [31:0] status;
+    int fill;
+
+    // credited writebacks down to 8 free
+    fw_pause = 1'b1;
+    apb_read(REG_STATUS, status);
+    fill = int'(status[14:8]) - 8;
+    for (int i = 0; i < fill; i++)
+      void'(issue(i % 32, fresh_block(3, i & 3, 100 + (i >> 2)), OP_WRITEBACK, 2 + i));
+    wait_cycles(2);
+    wait_ring_empty();
+    wait_cycles(60);
+    expect_command_free(8, "before the credited burst");
+
+    // a credited burst of seven leaves 1
+    for (int i = 0; i < 7; i++)
+      burst.push_back(issue(20 + i, fresh_block(3, i & 3, 90), OP_WRITEBACK, 2));
+    wait_cycles(2);
+    wait_replies(burst, "credited burst");
+    wait_cycles(60);
+    expect_command_free(1, "after the credited burst");
+    if (rq_ready !== 1'b0)
+      fail("rq_ready high with 1 command entry free");
+    if (count_accepted(burst) == burst.size())
+      reached("credited burst of seven accepted, 1 slot left");
+
+    // the first beat past the credit takes the last slot, the one behind it is retried
+    ring_overrun = 2;
+    pair.push_back(issue(28, fresh_block(3, 0, 91), OP_WRITEBACK, 2));
+    pair.push_back(issue(29, fresh_block(3, 1, 91), OP_WRITEBACK, 2));
+    pair[1].once = 1'b1;
+    wait_replies(pair, "pair past the credit");
+    expect_first_reply(pair[0], 1'b0, "WRITEBACK with 1 slot free and none ahead");
+    expect_first_reply(pair[1], 1'b1, "WRITEBACK behind the one that took the last slot");
+    wait_cycles(60);
+    expect_command_free(0, "after the last slot was taken past the credit");
+    reached("1 free, no writeback ahead: accepted, STATUS then reads 0");
+    reached("1 free, the writeback ahead took the last slot: retried");
+  endtask
+
+  // firmware resumes, and rq_ready rises once its acknowledgments free 8 slots
+  task automatic drain_command_queue();
+    int guard;
+    fw_pause = 1'b0;
+    guard = 0;
+    while (rq_ready !== 1'b1) begin
+      @(negedge clk);
+      guard++;
+      if (guard > 3000) begin
+        fail("rq_ready did not rise after firmware resumed");
+        return;
+      end
+    end
+    note($sformatf("rq_ready high again, at most %0d command entries free", command_free_high()));
+  endtask
+
+  // the one beat of a stream that took the freed slot, with a beat on either side
+  task automatic report_freed_slot(Request stream[$], longint handed);
+    int taken;
+    longint n;
+    taken = -1;
+    foreach (stream[i])
+      if (stream[i].accepted)
+        taken = i;
+    if (count_accepted(stream) != 1 || taken < 1 || taken + 1 >= stream.size()) begin
+      fail($sformatf("%0d beats of the stream took the freed slot, expected one inside the stream",
+                     count_accepted(stream)));
+      return;
+    end
+    n = stream[taken].sampled;
+    note($sformatf("slot counted from edge %0d, %0d edges after the acknowledgment was handed over: beat at %0d retried (slot at its n+2), beat at %0d accepted (slot at its n+1), beat at %0d retried (slot at its own edge)",
+                   n + 1, n + 1 - handed, n - 1, n, n + 1));
+    reached("acknowledgment among beats in every cycle: counted at n+1, not at n+2");
+  endtask
+
+  // acknowledgments, one slot free, every kind of writeback, local reads and presetn with the queue full
+  task automatic overrun_every_kind();
+    logic [41:0] owned;
+    logic [41:0] parity_owned;
+    logic [41:0] planted;
+    Request beats[$];
+    Request stream[$];
+    Request read;
+    Request parity_read;
+    Request again;
+    Action waiting;
+    longint handed;
+
+    // an owner, a lane-3 owner and a set with a directory parity error
+    phase = "credit overrun: blocks for the writebacks";
+    owned = fresh_block(0, 0, 240);
+    parity_owned = fresh_block(0, 1, 241);
+    planted = fresh_block(0, 3, 242);
+    obtain(3, owned, OP_READ_EXCL);
+    obtain(6, parity_owned, OP_READ_EXCL);
+    firmware_dir_write(set_index(planted), 1, tag_of(planted), ST_S, 32'h0000_0010, 1'b1);
+    wait_quiet();
+    set_node_state(4, planted, ST_S);
+    phase = "credit overrun: command queue filled";
+    fill_command_queue();
+
+    // an acknowledgment among beats in every cycle
+    phase = "credit overrun: an acknowledgment among beats in every cycle";
+    overrun_stream(140, stream);
+    wait_sampled(stream[30]);
+    acknowledge_oldest(handed);
+    poll_status(cycle + 100);
+    wait_replies(stream, phase);
+    report_freed_slot(stream, handed);
+    wait_cycles(60);
+    expect_command_free(0, "after the stream");
+
+    // one slot free behind a writeback that writes no command, then behind one that the guard retried
+    phase = "credit overrun: one slot free";
+    acknowledge_oldest(handed);
+    wait_cycles(80);
+    expect_command_free(1, "after one acknowledgment");
+    beats.push_back(issue(10, fresh_block(0, 2, 243), OP_WRITEBACK, 2));
+    beats.push_back(issue(11, fresh_block(3, 0, 243), OP_WRITEBACK, 2));
+    beats.push_back(issue(12, fresh_block(3, 1, 243), OP_WRITEBACK, 2));
+    foreach (beats[i])
+      beats[i].once = 1'b1;
+    ring_overrun = 3;
+    wait_replies(beats, phase);
+    expect_first_reply(beats[0], 1'b0, "correct WRITEBACK with 1 slot free");
+    expect_first_reply(beats[1], 1'b1, "WRITEBACK behind one that wrote no command");
+    expect_first_reply(beats[2], 1'b0, "WRITEBACK behind one that the guard retried");
+    wait_cycles(60);
+    expect_command_free(0, "after the last slot was taken");
+    reached("1 free, the writeback ahead wrote no command: retried");
+    reached("1 free, the writeback ahead was retried by the guard: accepted");
+
+    // every kind of writeback with no slot free, then local reads of the owners' blocks
+    phase = "credit overrun: every kind of writeback with no slot free";
+    beats.delete();
+    beats.push_back(issue(3, owned, OP_WRITEBACK, 2));
+    beats.push_back(issue(6, parity_owned, OP_WRITEBACK, 3, 4'b1000));
+    beats.push_back(issue(7, fresh_block(0, 3, 242), OP_WRITEBACK, 4));
+    beats.push_back(issue(13, fresh_block(2, 0, 244), OP_WRITEBACK, 5));
+    beats.push_back(issue(14, fresh_block(3, 1, 244), OP_WRITEBACK, 6));
+    beats.push_back(issue(15, fresh_block(5, 2, 244), OP_WRITEBACK, 7));
+    beats.push_back(issue(16, fresh_block(1, 3, 244), OP_WRITEBACK, 8));
+    beats.push_back(issue(17, fresh_block(0, 0, 244), OP_WRITEBACK, 9, 4'b0001));
+    foreach (beats[i])
+      beats[i].once = 1'b1;
+    read = issue(5, owned, OP_READ_SHARED, 12);
+    parity_read = issue(8, parity_owned, OP_READ_SHARED, 13);
+    ring_overrun = beats.size() + 2;
+    poll_status(cycle + 60);
+    wait_replies(beats, phase);
+    foreach (beats[i])
+      expect_first_reply(beats[i], 1'b1, "WRITEBACK with no command slot free");
+    expect_first_reply(read, 1'b0, "local READ_SHARED with no command slot free");
+    expect_first_reply(parity_read, 1'b0, "local READ_SHARED with no command slot free");
+    reached("local reads accepted with no command slot free");
+
+    // The retried lane-3 writeback freed nothing, so the read snoops its owner. The other read snoops
+    // node 3, which has written back, and waits for a writeback that the guard retries.
+    wait_settled(parity_read);
+    reached("lane-3 writeback retried: the read snoops its owner");
+    wait_cycles(100);
+    waiting = live_action(owned);
+    if (read.settled || waiting == null || waiting.wait_from != 3 || !waiting.waiting())
+      fail("the read of the owned block does not wait for node 3's writeback");
+    again = issue(3, owned, OP_WRITEBACK, 2);
+    again.once = 1'b1;
+    ring_overrun = 1;
+    wait_ring_empty();
+    wait_cycles(8);
+    ring_overrun = 0;
+    expect_first_reply(again, 1'b1, "owner's WRITEBACK that a waiting read hits");
+    if (read.settled)
+      fail("the read of the owned block finished without node 3's writeback");
+    reached("entry waits while the guard retries its owner's writeback");
+    check_error_registers();
+    expect_command_free(0, "after the retried writebacks");
+
+    // presetn alone while beats past the credit go on
+    phase = "credit overrun: presetn with the command queue full";
+    overrun_stream(80, stream);
+    wait_sampled(stream[10]);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (3) @(negedge pclk);
+    presetn = 1'b1;
+    expect_command_free(0, "in the first access after presetn");
+    reached("presetn: the first access after it reads the core's count");
+    wait_replies(stream, phase);
+    if (count_accepted(stream) != 0)
+      fail($sformatf("%0d writebacks accepted with no command slot free", count_accepted(stream)));
+
+    // node 3 sends its writeback again once firmware has acknowledged the queue
+    phase = "credit overrun: firmware drains the queue";
+    drain_command_queue();
+    again = issue(3, owned, OP_WRITEBACK, 2);
+    wait_settled(again);
+    wait_settled(read);
+    if (again.accepted)
+      reached("writeback sent again after the acknowledgments: accepted");
+    wait_quiet();
+    firmware_dir_write(set_index(planted), 1, 29'b0, ST_I, 32'b0);
+    wait_quiet();
+    set_node_state(4, planted, ST_I);
+    check_status_idle();
+  endtask
+
+  // a firmware eviction and the late writeback rule with the queue full
+  task automatic overrun_late_rule();
+    logic [41:0] block;
+    Action eviction;
+    Request beats[$];
+    Request owner;
+    Request other;
+    longint handed;
+    int guard;
+
+    // node 3 owns the block and drops it, so the eviction waits for its writeback
+    phase = "credit overrun: eviction with no command slot free";
+    block = fresh_block(0, 1, 245);
+    obtain(3, block, OP_READ_EXCL);
+    wait_quiet();
+    set_node_state(3, block, ST_I);
+    fill_command_queue();
+    hold_set(set_index(block));
+    wait_cycles(10);
+    send_eviction(block, 1'b0);
+    eviction = null;
+    guard = 0;
+    while (eviction == null || eviction.entry < 0 || eviction.snoops_sent < eviction.snoop_type.size() ||
+           eviction.acks_pending != 0 || hold_count[set_index(block)] != 0) begin
+      @(negedge clk);
+      eviction = live_action(block);
+      if (eviction != null && eviction.kind != ACT_EVICT)
+        eviction = null;
+      guard++;
+      if (guard > 2000) begin
+        fail("the eviction did not start with the command queue full");
+        return;
+      end
+    end
+    wait_cycles(12);
+    if (eviction.wait_from != 3 || !eviction.waiting())
+      fail("the eviction does not wait for node 3's data");
+    reached("EVICT takes its entry with no command slot free");
+
+    // the owner's writeback is retried by the guard, although the eviction holds node 3
+    phase = "credit overrun: writebacks to the evicted block with no slot free";
+    beats.push_back(issue(3, block, OP_WRITEBACK, 2));
+    beats.push_back(issue(9, block, OP_WRITEBACK, 2));
+    beats.push_back(issue(18, fresh_block(3, 2, 246), OP_WRITEBACK, 2));
+    foreach (beats[i])
+      beats[i].once = 1'b1;
+    ring_overrun = 3;
+    wait_replies(beats, phase);
+    foreach (beats[i])
+      expect_first_reply(beats[i], 1'b1, "WRITEBACK with no command slot free");
+    if (eviction.retired || !eviction.waiting())
+      fail("the eviction ended without node 3's data");
+    reached("owner's writeback that the eviction waits for retried by the guard");
+
+    // a late-rule retry one place ahead still counts for the guard
+    phase = "credit overrun: late rule retry one place ahead";
+    acknowledge_oldest(handed);
+    wait_cycles(80);
+    expect_command_free(1, "after one acknowledgment");
+    beats.delete();
+    beats.push_back(issue(9, block, OP_WRITEBACK, 2));
+    beats.push_back(issue(19, fresh_block(3, 3, 246), OP_WRITEBACK, 2));
+    beats.push_back(issue(20, fresh_block(3, 0, 247), OP_WRITEBACK, 2));
+    foreach (beats[i])
+      beats[i].once = 1'b1;
+    ring_overrun = 3;
+    wait_replies(beats, phase);
+    expect_first_reply(beats[0], 1'b1, "non-holder's WRITEBACK during the eviction");
+    expect_first_reply(beats[1], 1'b1, "WRITEBACK behind one that the late rule retried");
+    expect_first_reply(beats[2], 1'b0, "WRITEBACK behind one that the guard retried");
+    wait_cycles(60);
+    expect_command_free(0, "after the last slot was taken");
+    reached("late-rule retry one place ahead counts for the guard");
+
+    // the owner's writeback ends the eviction once firmware has acknowledged the queue
+    phase = "credit overrun: the eviction ends after the queue drains";
+    drain_command_queue();
+    owner = issue(3, block, OP_WRITEBACK, 2);
+    wait_settled(owner);
+    expect_first_reply(owner, 1'b0, "owner's WRITEBACK sent again");
+    other = issue(9, block, OP_WRITEBACK, 4);
+    wait_settled(other);
+    read_after_eviction(block);
+    check_status_idle();
+  endtask
+
+  // fw_rst_n with the queue full and beats past the credit on either side of it
+  task automatic overrun_firmware_reset();
+    Request stream[$];
+    longint released;
+    int resent;
+    int guard;
+    phase = "credit overrun: fw_rst_n with the command queue full";
+    fill_command_queue();
+    resent = resent_commands;
+    overrun_stream(140, stream);
+    wait_sampled(stream[30]);
+    firmware_reset_assert();
+    repeat (20) @(negedge fw_clk);
+    firmware_reset_release();
+    released = cycle;
+    poll_status(cycle + 60);
+    wait_replies(stream, phase);
+    if (count_accepted(stream) != 0)
+      fail($sformatf("%0d writebacks accepted with no command slot free", count_accepted(stream)));
+    foreach (stream[i])
+      if (stream[i].sampled == released + 1) begin
+        note($sformatf("beat sampled at %0d, the first edge after fw_rst_n rose, retried %0d", released + 1,
+                       stream[i].retries));
+        expect_first_reply(stream[i], 1'b1, "WRITEBACK in the first cycle after fw_rst_n");
+        reached("fw_rst_n: beat in the first cycle after it ends retried");
+      end
+    expect_command_free(0, "after fw_rst_n");
+
+    // the queue sends its 64 unacknowledged commands again, which the command check holds to order
+    guard = 0;
+    while (resent_commands - resent < 64) begin
+      @(negedge clk);
+      guard++;
+      if (guard > 2000) begin
+        fail($sformatf("%0d commands sent again after fw_rst_n, expected 64", resent_commands - resent));
+        return;
+      end
+    end
+    reached("fw_rst_n: every unacknowledged command sent again in order");
+    drain_command_queue();
+    wait_quiet();
+    check_status_idle();
+  endtask
+
+  // rst_n with the queue full, with the firmware side running or held in reset across the clear
+  task automatic overrun_core_reset(bit firmware_held);
+    Request stream[$];
+    Request beat;
+    Request first;
+    logic [31:0] status;
+    int silent;
+    if (firmware_held)
+      phase = "credit overrun: rst_n inside fw_rst_n with the command queue full";
+    else
+      phase = "credit overrun: rst_n alone with the command queue full";
+    fill_command_queue();
+    overrun_stream(60, stream);
+    wait_sampled(stream[20]);
+    if (firmware_held) begin
+      firmware_reset_assert();
+      wait_cycles(10);
+    end
+    core_reset_assert();
+    ring_overrun = 0;
+    wait_cycles(30);
+
+    // a beat in the first cycle after rst_n rises and more during the clear, none of them taken
+    silent = silent_beats;
+    beat = make_node_request(30, fresh_block(3, 0, 248), OP_WRITEBACK, 4'b0, 0);
+    beat.resend = 1'b0;
+    rq_current = beat;
+    rq_valid = 1'b1;
+    rq_data = beat.data;
+    core_reset_release();
+    overrun_stream(40, stream);
+    wait_replies(stream, phase);
+    note($sformatf("beat at the first edge after rst_n rose sampled at release + %0d, %0d beats without a reply",
+                   beat.sampled - core_release_cycle, silent_beats - silent));
+    if (beat.sampled != core_release_cycle + 1 || silent_beats - silent != 41)
+      fail("beats before the end of the directory clear were not all sampled and left without a reply");
+    reached("rst_n: beats from the first cycle after it until the clear ends get no reply");
+
+    if (!firmware_held) begin
+      // The first beat after rq_ready rises finds RESET alone in the queue. The windows are not yet
+      // programmed again, so it writes an ERROR command.
+      ring_fast_start = 1'b1;
+      first = issue(21, fresh_block(0, 1, 248), OP_WRITEBACK, 2);
+      wait_settled(first);
+      note($sformatf("rq_ready rose at release + %0d, first beat sampled %0d edges later",
+                     core_ready_edge - core_release_cycle, first.sampled - core_ready_edge));
+      expect_first_reply(first, 1'b0, "first WRITEBACK after rq_ready rises");
+      wait_cycles(60);
+      expect_command_free(62, "with RESET and the first beat's ERROR in the queue");
+      reached("rst_n: first beat after rq_ready rises accepted with 63 free");
+    end else begin
+      // the flush stays open after the clear, so no slot is free and rq_ready stays low
+      wait_cycles(int'(core_release_cycle + 300 - cycle));
+      program_standard_windows();
+      apb_read(REG_STATUS, status);
+      note($sformatf("STATUS %h after the clear with fw_rst_n held", status));
+      if (status[0] !== 1'b1 || int'(status[14:8]) != 0 || rq_ready !== 1'b0)
+        fail($sformatf("STATUS %h and rq_ready %0d after the clear with the flush open, expected clear done, 0 free, low",
+                       status, rq_ready));
+      reached("rst_n inside fw_rst_n: STATUS 0 free and rq_ready low after the clear");
+      overrun_stream(30, stream);
+      poll_status(cycle + 40);
+      wait_replies(stream, phase);
+      if (count_accepted(stream) != 0 || stream[0].retries == 0)
+        fail("writebacks past the credit accepted, or not answered, while the flush is open");
+      reached("rst_n inside fw_rst_n: writebacks past the credit retried");
+
+      // the first beat after rq_ready rises, with RESET alone in the queue
+      ring_fast_start = 1'b1;
+      first = issue(22, fresh_block(0, 2, 248), OP_WRITEBACK, 2);
+      wait_cycles(10);
+      firmware_reset_release();
+      wait_settled(first);
+      note($sformatf("fw_rst_n released, rq_ready rose at release + %0d, first beat sampled %0d edges later",
+                     core_ready_edge - core_release_cycle, first.sampled - core_ready_edge));
+      expect_first_reply(first, 1'b0, "first WRITEBACK after rq_ready rises");
+      wait_cycles(60);
+      expect_command_free(63, "with RESET alone in the queue");
+      reached("rst_n inside fw_rst_n: first beat after rq_ready rises accepted with 63 free");
+    end
+    ring_fast_start = 1'b0;
+    if (!firmware_held)
+      program_standard_windows();
+    fw_pause = 1'b0;
+    wait_core_ready();
+    wait_quiet();
+    check_status_idle();
+  endtask
+
+  localparam int GUARD_CASES = 28;
+  localparam string GUARD_CASE_NAMES[GUARD_CASES] = '{
+    "credited burst of seven accepted, 1 slot left",
+    "1 free, no writeback ahead: accepted, STATUS then reads 0",
+    "1 free, the writeback ahead took the last slot: retried",
+    "acknowledgment among beats in every cycle: counted at n+1, not at n+2",
+    "1 free, the writeback ahead wrote no command: retried",
+    "1 free, the writeback ahead was retried by the guard: accepted",
+    "none free: correct, local window",
+    "none free: correct, remote window",
+    "none free: directory parity error in the set",
+    "none free: wrong lane parity",
+    "none free: I/O window",
+    "none free: firmware-only window",
+    "none free: no window",
+    "local reads accepted with no command slot free",
+    "lane-3 writeback retried: the read snoops its owner",
+    "entry waits while the guard retries its owner's writeback",
+    "writeback sent again after the acknowledgments: accepted",
+    "presetn: the first access after it reads the core's count",
+    "EVICT takes its entry with no command slot free",
+    "owner's writeback that the eviction waits for retried by the guard",
+    "late-rule retry one place ahead counts for the guard",
+    "fw_rst_n: beat in the first cycle after it ends retried",
+    "fw_rst_n: every unacknowledged command sent again in order",
+    "rst_n: beats from the first cycle after it until the clear ends get no reply",
+    "rst_n: first beat after rq_ready rises accepted with 63 free",
+    "rst_n inside fw_rst_n: STATUS 0 free and rq_ready low after the clear",
+    "rst_n inside fw_rst_n: writebacks past the credit retried",
+    "rst_n inside fw_rst_n: first beat after rq_ready rises accepted with 63 free"
+  };
+
+  // print every case with the times it was reached; a case never reached fails the run
+  function automatic void report_guard_cases();
+    foreach (guard_retries[kind])
+      if (kind.substr(0, 8) == "none free")
+        guard_cases[kind] += guard_retries[kind];
+    foreach (guard_retries[kind])
+      note($sformatf("guard retries, %s: %0d", kind, guard_retries[kind]));
+    foreach (GUARD_CASE_NAMES[i])
+      note($sformatf("case reached %0d times: %s", guard_cases.exists(GUARD_CASE_NAMES[i]) ?
+                     guard_cases[GUARD_CASE_NAMES[i]] : 0, GUARD_CASE_NAMES[i]));
+    note($sformatf("%0d beats past the credit, %0d beats before a clear ended, %0d STATUS readings among the beats, at most %0d free, %0d edges of rq_ready low with no slot free",
+                   overrun_beats, silent_beats, status_reads, status_free_max, full_ready_low));
+    foreach (GUARD_CASE_NAMES[i])
+      if (!guard_cases.exists(GUARD_CASE_NAMES[i]) || guard_cases[GUARD_CASE_NAMES[i]] == 0)
+        fail({"case not reached: ", GUARD_CASE_NAMES[i]});
+    if (status_free_max > 64)
+      fail($sformatf("STATUS read %0d free command entries", status_free_max));
+  endfunction
+
   task automatic test_credit_overrun();
-    phase = "R5-3 start";
-    start_up();
-    review_parity_writebacks_short_queue(1'b1);
+    // clear the directory first
+    phase = "credit overrun start";
+    if (core_ready_seen) begin
+      core_reset_assert();
+      wait_cycles(20);
+      core_reset_release();
+      program_standard_windows();
+      wait_core_ready();
+    end else
+      start_up();
+
+    // From here the ring stop breaks the credit handshake on purpose. It sends beats long after rq_ready
+    // falls, so that the command queue fills to its last slot and the credit guard must act.
+    note("the ring stop's beats break its credit handshake on purpose: beats are sent while rq_ready is low");
+    overrun_watch = 1'b1;
+    overrun_every_kind();
+    overrun_late_rule();
+    overrun_firmware_reset();
+    overrun_core_reset(1'b0);
+    overrun_core_reset(1'b1);
+    overrun_watch = 1'b0;
+    phase = "credit overrun cases";
+    report_guard_cases();
   endtask
 
   // ------------------------------------------------------------------
@@ -5267,10 +6017,14 @@
     end
   end
 
+  // Run the credit overrun cases after review, because the bench already has the twelve runs that
+  // sign-off allows. +test=credit_overrun still runs them alone.
   initial begin
     wait (test_started);
     if (test_name == "review") begin
       test_review();
+      note("review done, credit_overrun follows");
+      test_credit_overrun();
       test_finished = 1'b1;
     end
   end
diff -ruN a/tb/skagway_pe_tb_pkg.sv b/tb/skagway_pe_tb_pkg.sv
--- a/tb/skagway_pe_tb_pkg.sv
+++ b/tb/skagway_pe_tb_pkg.sv
@@ -212,6 +212,7 @@
     logic [3:0] bad_lanes;
     longint due;
     bit resend;
+    bit once;
     bit measured;
     bit settled;
     bit accepted;
