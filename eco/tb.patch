--- a/tb/skagway_pe_tb.sv
+++ b/tb/skagway_pe_tb.sv
@@ -1065,10 +1065,10 @@
                      n, r.node, r.tid, r.opcode, r.block, retry, busy_state(r.block, n), bank_of(r.block),
                      bank_pressure(bank_of(r.block), n)));
 
-    // writebacks are always accepted, parity errors included
+    // writebacks are accepted, parity errors included, unless the late writeback rule retries them
     if (r.opcode == OP_WRITEBACK) begin
-      if (retry)
-        fail($sformatf("WRITEBACK from node %0d tid %h sampled at %0d was retried", r.node, r.tid, n));
+      if (late_writeback_retried(r, n, retry, route))
+        return;
       r.accepted = 1'b1;
       node_settled(r);
       case (route)
@@ -4878,6 +4878,383 @@
     check_status_idle();
   endtask
 
+  // ------------------------------------------------------------------
+  // Late writeback rule (ECO revision)
+  // ------------------------------------------------------------------
+
+  // owners' writebacks that joined a firmware eviction
+  Action joined_eviction[$];
+  longint joined_edge[$];
+  longint joined_previous[$];
+  int late_retries = 0;
+
+  function automatic bit eviction_holds(Action a, int node);
+    foreach (a.snoop_dest[i])
+      if (a.snoop_dest[i] == node)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // other evictions that may retire in the same cycle, each moving the end one edge later
+  function automatic int evictions_beside(Action a);
+    int count;
+    count = 0;
+    foreach (live[i])
+      if (live[i] != a && live[i].kind == ACT_EVICT)
+        count++;
+    foreach (recent_retired[i])
+      if (recent_retired[i] != a && recent_retired[i].kind == ACT_EVICT)
+        count++;
+    return count;
+  endfunction
+
+  // Last sample edge at which a writeback still hits a finished eviction: the edge before its last
+  // acknowledgment, or the edge after the owner's writeback that joined it, whichever is later.
+  function automatic longint eviction_hit_until(Action a);
+    longint acknowledged;
+    acknowledged = a.last_event_edge;
+    foreach (joined_eviction[i])
+      if (joined_eviction[i] == a) begin
+        if (a.last_event_edge == joined_edge[i] + 3)
+          acknowledged = joined_previous[i];
+        return acknowledged - 1 > joined_edge[i] + 1 ? acknowledged - 1 : joined_edge[i] + 1;
+      end
+    return acknowledged - 1;
+  endfunction
+
+  // 2 the rule must retry a writeback sampled at n, 1 it may, 0 it must not
+  function automatic int late_rule_state(Request r, longint n, int route);
+    Action a;
+    longint last_hit;
+    if (route != ROUTE_COHERENT)
+      return 0;
+    if (lazy_pending && r.block == lazy_block)
+      return 1;
+    a = live_action(r.block);
+    if (a == null)
+      foreach (recent_retired[i])
+        if (recent_retired[i].block == r.block)
+          a = recent_retired[i];
+    if (a == null || a.kind != ACT_EVICT || eviction_holds(a, r.node))
+      return 0;
+
+    // An eviction not yet seen past its X3 edge may or may not hit. So may one that a DONE ends,
+    // because the ports do not fix when the reply crosses from fw_clk.
+    if (a.entry < 0)
+      return 1;
+    if (!a.retired && a.waiting())
+      return 2;
+    if (a.handed)
+      return 1;
+    last_hit = eviction_hit_until(a);
+    if (n <= last_hit)
+      return 2;
+    return n <= last_hit + evictions_beside(a) ? 1 : 0;
+  endfunction
+
+  // check a writeback's reply against the rule; 1 when it was retried
+  function automatic bit late_writeback_retried(Request r, longint n, bit retry, int route);
+    int state;
+    Action a;
+    state = late_rule_state(r, n, route);
+    if (retry) begin
+      if (state == 0)
+        fail($sformatf("WRITEBACK from node %0d tid %h sampled at %0d was retried outside the late writeback rule",
+                       r.node, r.tid, n));
+      late_retries++;
+      r.retries++;
+      if (r.retries > 3000)
+        fail($sformatf("WRITEBACK from node %0d tid %h block %h retried 3000 times", r.node, r.tid, r.block));
+      if (r.resend) begin
+        r.due = cycle + $urandom_range(12, 1);
+        ring_q.push_back(r);
+      end else
+        node_settled(r);
+      return 1'b1;
+    end
+    if (state == 2)
+      fail($sformatf("WRITEBACK from node %0d tid %h sampled at %0d accepted while an eviction of %h that does not hold the node is pending",
+                     r.node, r.tid, n, r.block));
+
+    // note an owner's writeback that joins its eviction
+    a = live_action(r.block);
+    if (route == ROUTE_COHERENT && a != null && a.kind == ACT_EVICT && a.wait_from == r.node && !a.data_by_ack &&
+        !a.data_by_writeback) begin
+      joined_eviction.push_back(a);
+      joined_edge.push_back(n);
+      joined_previous.push_back(a.last_event_edge);
+    end
+    return 1'b0;
+  endfunction
+
+  // firmware-evict a block and wait until its snoops are out and acknowledgments not held are in
+  task automatic start_eviction(logic [41:0] block, output Action eviction);
+    int guard;
+    firmware_evict(block, 1'b0);
+    eviction = null;
+    guard = 0;
+    while (eviction == null || eviction.entry < 0 || eviction.snoops_sent < eviction.snoop_type.size() ||
+           hold_count[set_index(block)] != 0) begin
+      @(negedge clk);
+      eviction = live_action(block);
+      if (eviction != null && eviction.kind != ACT_EVICT)
+        eviction = null;
+      guard++;
+      if (guard > 2000) begin
+        fail($sformatf("eviction of %h sent no snoop", block));
+        return;
+      end
+    end
+    wait_cycles(12);
+    note($sformatf("eviction of %h holds entry %0d, %0d acknowledgments outstanding", block, eviction.entry,
+                   eviction.acks_pending));
+  endtask
+
+  // first edge that sampled a beat, then wait until its reply has been checked
+  task automatic wait_first_sample(Request r, output longint sampled);
+    int guard;
+    guard = 0;
+    sampled = -1;
+    while (r.sampled == 0) begin
+      @(negedge clk);
+      guard++;
+      if (guard > 400) begin
+        fail($sformatf("writeback of node %0d was never sampled", r.node));
+        return;
+      end
+    end
+    sampled = r.sampled;
+    wait_cycles(6);
+  endtask
+
+  task automatic expect_first_reply(Request r, bit retried, string what);
+    string outcome;
+    if ((r.retries != 0) == retried && r.accepted != retried)
+      return;
+    outcome = "accepted";
+    if (r.retries != 0)
+      outcome = "retried";
+    fail($sformatf("%s from node %0d was %s at its first sample, expected the opposite", what, r.node, outcome));
+  endtask
+
+  // the block must be free once the eviction has ended
+  task automatic read_after_eviction(logic [41:0] block);
+    wait_quiet();
+    obtain(5, block, OP_READ_SHARED);
+    if (node_state(5, block) != ST_E)
+      fail($sformatf("read of %h after its eviction ends in state %0d, expected E", block, node_state(5, block)));
+    wait_quiet();
+  endtask
+
+  // a writeback retried while the eviction holds node 3's acknowledgment, accepted once it is released
+  task automatic late_retried_until_end(logic [41:0] block, int node);
+    Request writeback;
+    longint sampled;
+    writeback = issue(node, block, OP_WRITEBACK, 2);
+    wait_first_sample(writeback, sampled);
+    expect_first_reply(writeback, 1'b1, "WRITEBACK during the eviction");
+    wait_cycles(60);
+    if (writeback.accepted || writeback.retries < 2)
+      fail($sformatf("WRITEBACK from node %0d accepted, or retried only %0d times, while the eviction waits",
+                     node, writeback.retries));
+    ack_hold[3] = 1'b0;
+    wait_settled(writeback);
+    note($sformatf("WRITEBACK from node %0d retried %0d times, then accepted at edge %0d", node,
+                   writeback.retries, writeback.sampled));
+    if (!writeback.accepted)
+      fail($sformatf("WRITEBACK from node %0d not accepted after the eviction ended", node));
+  endtask
+
+  // a non-holder's writeback sampled offset edges after the eviction's last acknowledgment
+  task automatic late_acknowledgment_boundary(int offset);
+    logic [41:0] block;
+    Action eviction;
+    Request writeback;
+    longint sampled;
+    phase = $sformatf("late rule writeback at offset %0d from the last acknowledgment", offset);
+    block = fresh_block(offset & 1, 2, 170 + offset + 2);
+    obtain(3, block, OP_READ_EXCL);
+    ack_hold[3] = 1'b1;
+    start_eviction(block, eviction);
+
+    // line the beat up with the acknowledgment
+    if (offset < 0) begin
+      writeback = issue(9, block, OP_WRITEBACK, 2);
+      wait_cycles(-offset);
+      ack_hold[3] = 1'b0;
+    end else begin
+      ack_hold[3] = 1'b0;
+      writeback = issue(9, block, OP_WRITEBACK, 2 + offset);
+    end
+    wait_first_sample(writeback, sampled);
+    note($sformatf("acknowledgment at edge %0d, writeback sampled at %0d", eviction.last_event_edge, sampled));
+    if (sampled - eviction.last_event_edge != offset)
+      fail($sformatf("writeback sampled %0d edges after the acknowledgment, the case needs %0d",
+                     sampled - eviction.last_event_edge, offset));
+    expect_first_reply(writeback, offset < 0, "WRITEBACK at the end of the eviction");
+    read_after_eviction(block);
+  endtask
+
+  // a non-holder's writeback gap edges behind the owner's writeback that ends the eviction
+  task automatic late_owner_boundary(int gap);
+    logic [41:0] block;
+    Action eviction;
+    Request owner;
+    Request other;
+    longint sampled;
+    phase = $sformatf("late rule writeback at offset %0d from the owner's", gap);
+    block = fresh_block(gap & 1, 1, 180 + gap);
+    obtain(3, block, OP_READ_EXCL);
+
+    // the owner has dropped its copy and its writeback is still to come
+    set_node_state(3, block, ST_I);
+    start_eviction(block, eviction);
+    if (eviction.wait_from != 3 || eviction.acks_pending != 0 || !eviction.waiting())
+      fail($sformatf("eviction of %h does not wait for node 3's data alone", block));
+    owner = issue(3, block, OP_WRITEBACK, 2);
+    other = issue(9, block, OP_WRITEBACK, 2 + gap);
+    wait_first_sample(other, sampled);
+    note($sformatf("owner's writeback sampled at %0d, the other at %0d", owner.sampled, sampled));
+    if (sampled - owner.sampled != gap)
+      fail($sformatf("writebacks sampled %0d edges apart, the case needs %0d", sampled - owner.sampled, gap));
+    expect_first_reply(owner, 1'b0, "owner's WRITEBACK");
+    expect_first_reply(other, gap <= 1, "WRITEBACK behind the owner's");
+    read_after_eviction(block);
+  endtask
+
+  task automatic test_late_rule();
+    logic [41:0] block;
+    Action eviction;
+    Request writeback;
+    Request sharer;
+    longint sampled;
+    int seen;
+    if (!core_ready_seen)
+      start_up();
+
+    // a non-holder during an owned block's eviction
+    phase = "late rule writeback during an eviction";
+    block = fresh_block(0, 0, 160);
+    obtain(3, block, OP_READ_EXCL);
+    ack_hold[3] = 1'b1;
+    start_eviction(block, eviction);
+    late_retried_until_end(block, 9);
+    read_after_eviction(block);
+
+    // sharers' eviction: a holder, a non-holder, and wrong parity in lanes 3 and 0
+    phase = "late rule writebacks during a sharers' eviction";
+    block = fresh_block(1, 3, 161);
+    obtain(4, block, OP_READ_SHARED);
+    obtain(6, block, OP_READ_SHARED);
+    ack_hold[4] = 1'b1;
+    ack_hold[6] = 1'b1;
+    start_eviction(block, eviction);
+    seen = parity_commands_seen;
+    writeback = issue(9, block, OP_WRITEBACK, 2);
+    sharer = issue(4, block, OP_WRITEBACK, 3);
+    void'(issue(11, block, OP_WRITEBACK, 4, 4'b1000));
+    void'(issue(12, block, OP_WRITEBACK, 5, 4'b0001));
+    wait_first_sample(writeback, sampled);
+    wait_cycles(6);
+    expect_first_reply(writeback, 1'b1, "non-holder's WRITEBACK");
+    expect_first_reply(sharer, 1'b0, "sharer's WRITEBACK");
+    wait_parity_command(seen + 2);
+    if (last_parity_command[17] !== 1'b0)
+      fail("PARITY command of a writeback names the sharers' eviction");
+    wait_cycles(40);
+    if (writeback.accepted)
+      fail("non-holder's WRITEBACK accepted while the sharers' eviction waits");
+    ack_hold[4] = 1'b0;
+    ack_hold[6] = 1'b0;
+    wait_settled(writeback);
+    note($sformatf("non-holder's WRITEBACK retried %0d times", writeback.retries));
+    read_after_eviction(block);
+
+    // an eviction handed to firmware by a parity writeback still retries
+    phase = "late rule eviction handed over by a parity writeback";
+    block = fresh_block(0, 1, 162);
+    obtain(3, block, OP_READ_EXCL);
+    ack_hold[3] = 1'b1;
+    start_eviction(block, eviction);
+    fw_pause = 1'b1;
+    seen = parity_commands_seen;
+    void'(issue(9, block, OP_WRITEBACK, 2, 4'b0010));
+    wait_parity_command(seen + 1);
+    if (last_parity_command[17] !== 1'b1 || !eviction.handed)
+      fail("the parity writeback did not hand the eviction to firmware");
+    writeback = issue(10, block, OP_WRITEBACK, 2);
+    wait_first_sample(writeback, sampled);
+    expect_first_reply(writeback, 1'b1, "WRITEBACK during the handed eviction");
+    wait_cycles(40);
+    fw_pause = 1'b0;
+    late_retried_until_end(block, 12);
+    wait_settled(writeback);
+    read_after_eviction(block);
+
+    // the eviction's end, at the last acknowledgment and at the owner's writeback
+    for (int offset = -2; offset <= 1; offset++)
+      late_acknowledgment_boundary(offset);
+    for (int gap = 1; gap <= 3; gap++)
+      late_owner_boundary(gap);
+
+    // I/O, firmware-only and no window write a command and are accepted
+    foreach (REGIONS_WITHOUT_FREE[i]) begin
+      int region;
+      region = REGIONS_WITHOUT_FREE[i];
+      phase = $sformatf("late rule writeback during an eviction in region %0d, class %0d", region,
+                        window_class_of(region_base(region)));
+      block = fresh_block(region, region & 3, 163);
+      firmware_dir_write(set_index(block), 2, tag_of(block), ST_M, 32'h0000_0080);
+      wait_quiet();
+      set_node_state(7, block, ST_M);
+      ack_hold[7] = 1'b1;
+      start_eviction(block, eviction);
+      seen = commands_seen;
+      writeback = issue(9, block, OP_WRITEBACK, 2);
+      wait_first_sample(writeback, sampled);
+      expect_first_reply(writeback, 1'b0, "WRITEBACK outside a coherent window");
+      ack_hold[7] = 1'b0;
+      wait_quiet();
+      if (commands_seen == seen)
+        fail("WRITEBACK outside a coherent window wrote no command");
+    end
+    check_status_idle();
+
+    // fw_rst_n leaves the eviction pending
+    phase = "late rule fw_rst_n during the eviction";
+    block = fresh_block(1, 0, 164);
+    obtain(3, block, OP_READ_EXCL);
+    ack_hold[3] = 1'b1;
+    start_eviction(block, eviction);
+    firmware_reset_assert();
+    repeat (12) @(negedge fw_clk);
+    firmware_reset_release();
+    late_retried_until_end(block, 9);
+    read_after_eviction(block);
+
+    // rst_n clears the eviction
+    phase = "late rule rst_n during the eviction";
+    block = fresh_block(0, 2, 165);
+    obtain(3, block, OP_READ_EXCL);
+    ack_hold[3] = 1'b1;
+    start_eviction(block, eviction);
+    writeback = issue(9, block, OP_WRITEBACK, 2);
+    wait_first_sample(writeback, sampled);
+    expect_first_reply(writeback, 1'b1, "WRITEBACK before rst_n");
+    core_reset_assert();
+    ack_hold[3] = 1'b0;
+    wait_cycles(30);
+    core_reset_release();
+    program_standard_windows();
+    wait_core_ready();
+    writeback = issue(9, block, OP_WRITEBACK, 2);
+    wait_first_sample(writeback, sampled);
+    expect_first_reply(writeback, 1'b0, "WRITEBACK after rst_n");
+    read_after_eviction(block);
+    note($sformatf("%0d writebacks retried under the late writeback rule", late_retries));
+    check_status_idle();
+  endtask
+
   // each test runs in its own process, which keeps every generated routine small
   bit test_started = 1'b0;
   bit test_finished = 1'b0;
@@ -4973,10 +5350,14 @@
     end
   end
 
+  // Run the late writeback rule cases in the models run, because the bench already has the twelve runs
+  // that sign-off allows. +late_rule_only leaves the models cases out.
   initial begin
     wait (test_started);
     if (test_name == "models") begin
-      test_models();
+      if (!$test$plusargs("late_rule_only"))
+        test_models();
+      test_late_rule();
       test_finished = 1'b1;
     end
   end
