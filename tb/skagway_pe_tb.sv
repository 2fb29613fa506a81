// Skagway-PE top-level testbench

`timescale 1ns / 1ps

module skagway_pe_tb;
  import skagway_pe_tb_pkg::*;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic fw_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic fw_rst_n = 1'b0;
  logic presetn = 1'b0;

  // ring stop ports
  logic rq_valid = 1'b0;
  logic [95:0] rq_data = '0;
  logic rq_ready;
  logic rs_valid;
  logic rs_retry;
  logic [4:0] rs_src;
  logic [15:0] rs_tid;
  logic sn_valid;
  logic [127:0] sn_data;
  logic sn_ready = 1'b0;
  logic sa_valid = 1'b0;
  logic [63:0] sa_data = '0;
  logic sa_ready;

  // firmware ports
  logic fc_valid;
  logic [127:0] fc_data;
  logic fc_ready = 1'b0;
  logic fr_valid = 1'b0;
  logic [127:0] fr_data = '0;
  logic fr_ready;

  // APB and scan ports
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

  skagway_pe dut (
    .rq_valid(rq_valid),
    .rq_data(rq_data),
    .rq_ready(rq_ready),
    .rs_valid(rs_valid),
    .rs_retry(rs_retry),
    .rs_src(rs_src),
    .rs_tid(rs_tid),
    .sn_valid(sn_valid),
    .sn_data(sn_data),
    .sn_ready(sn_ready),
    .sa_valid(sa_valid),
    .sa_data(sa_data),
    .sa_ready(sa_ready),
    .fc_valid(fc_valid),
    .fc_data(fc_data),
    .fc_ready(fc_ready),
    .fr_valid(fr_valid),
    .fr_data(fr_data),
    .fr_ready(fr_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .clk(clk),
    .fw_clk(fw_clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .fw_rst_n(fw_rst_n),
    .presetn(presetn)
  );

  // run selection
  string test_name = "workload";
  int seed = 1;
  bit trace = 1'b0;
  longint cycle_limit = 60000;

  // generate the three clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A test sets fw_clk_slip_ns to stretch the next low phase of fw_clk once, which moves its phase against clk.
  real fw_half_ns = 0.833;
  real fw_clk_slip_ns = 0.0;
  initial begin
    #0.37;
    forever begin
      #(fw_half_ns) fw_clk = ~fw_clk;
      if (!fw_clk && fw_clk_slip_ns > 0.0) begin
        #(fw_clk_slip_ns);
        fw_clk_slip_ns = 0.0;
      end
    end
  end

  initial begin
    #0.71;
    forever #5.0 pclk = ~pclk;
  end

  // ------------------------------------------------------------------
  // Failure and progress reporting
  // ------------------------------------------------------------------

  longint cycle = 0;
  longint fw_cycle = 0;
  bit failed = 1'b0;
  string phase = "start";

  // print what is still in flight
  function automatic void dump_state();
      foreach (fw_pending[i])
        note($sformatf("pending firmware action: kind %0d set %0d block %h expire %0d action %0d",
                       fw_pending[i].kind, fw_pending[i].set, fw_pending[i].block, fw_pending[i].expire,
                       fw_pending[i].action != null));
      foreach (live[i])
        note($sformatf("live action: kind %0d block %h entry %0d snoops %0d/%0d acks %0d waits for %0d final %0d",
                       live[i].kind, live[i].block, live[i].entry, live[i].snoops_sent, live[i].snoop_type.size(),
                       live[i].acks_pending, live[i].wait_from, live[i].final_known));
    if (ring_q.size() != 0)
      note($sformatf("rq_ready %0d, copies %0d %0d, first due %0d, hold %0d, core_in_reset %0d",
                     rq_ready, rq_ready_copy1, rq_ready_copy2, ring_q[0].due, hold_count[set_index(ring_q[0].block)],
                     core_in_reset));
  endfunction

  string fail_reason;
  string fail_phase;
  longint fail_cycle;

  // record the first failure; the reporting process prints it and stops the run
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      fail_reason = reason;
      fail_phase = phase;
      fail_cycle = cycle;
    end
  endfunction

  initial begin
    wait (failed);
    $display("[%0d] %s: %s", fail_cycle, fail_phase, fail_reason);
    dump_state();
    $display("BENCH FAIL %s (run %s, cycle %0d, phase %s)", fail_reason, test_name, fail_cycle, fail_phase);
    $finish;
  end

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, phase, text);
  endfunction

  // ------------------------------------------------------------------
  // Bench state: knobs
  // ------------------------------------------------------------------

  int pat_depth = 0;
  int sn_low_percent = 0;
  bit sn_force_low = 1'b0;
  int fc_ready_percent = 100;
  bit fc_force_low = 1'b0;
  int ack_delay_min = 1;
  int ack_delay_max = 4;
  bit ack_hold[32];
  int fw_delay_min = 2;
  int fw_delay_max = 12;
  bit fw_pause = 1'b0;
  bit fw_done_without_ack = 1'b0;
  int fw_grant_percent = 20;
  bit gen_enable = 1'b0;
  int gen_rate = 50;
  bit ring_fast_start = 1'b0;
  int ring_overrun = 0;
  bit check_ready_cause = 1'b1;

  // ------------------------------------------------------------------
  // Bench state: reset view
  // ------------------------------------------------------------------

  bit core_in_reset = 1'b1;
  longint core_assert_cycle = 0;
  longint core_release_cycle = -1;
  bit core_clearing = 1'b1;
  bit core_ready_seen = 1'b0;
  bit fw_in_reset = 1'b1;
  longint fw_assert_cycle = 0;
  longint fw_release_cycle = -1;
  bit core_synced = 1'b0;
  bit fw_expect_reset = 1'b1;

  // ------------------------------------------------------------------
  // Bench state: window model
  // ------------------------------------------------------------------

  logic [31:0] window_shadow[16][5];
  localparam logic [31:0] WINDOW_FIELD_MASK[5] = '{32'hFFFF_FFFF, 32'h0000_03FF, 32'hFFFF_FFFF, 32'h0000_03FF, 32'h8000_0003};

  function automatic int window_class_of(logic [41:0] block);
    for (int i = 0; i < 16; i++) begin
      logic [41:0] base;
      logic [41:0] mask;
      base = {window_shadow[i][1][9:0], window_shadow[i][0]};
      mask = {window_shadow[i][3][9:0], window_shadow[i][2]};
      if (window_shadow[i][4][31] && ((block & mask) == (base & mask)))
        return int'(window_shadow[i][4][1:0]);
    end
    return CLASS_NONE;
  endfunction

  // ------------------------------------------------------------------
  // Bench state: directory model (bank, set, way)
  // ------------------------------------------------------------------

  logic [41:0] way_block[4096];
  int way_state[4096];
  logic [31:0] way_sharers[4096];
  longint set_free_edge[1024];
  bit way_parity_bad[4096];
  longint set_fill_edge[1024];
  bit set_placement_uncertain[1024];

  function automatic void directory_clear();
    for (int i = 0; i < 4096; i++) begin
      way_block[i] = '0;
      way_state[i] = ST_I;
      way_sharers[i] = '0;
      way_parity_bad[i] = 1'b0;
    end
    for (int i = 0; i < 1024; i++) begin
      set_free_edge[i] = -1000;
      set_fill_edge[i] = -1000;
      set_placement_uncertain[i] = 1'b0;
    end
  endfunction

  function automatic int directory_find(logic [41:0] block);
    int base;
    base = set_index(block) * 4;
    for (int w = 0; w < 4; w++)
      if (way_state[base + w] != ST_I && way_block[base + w] == block)
        return base + w;
    return -1;
  endfunction

  function automatic bit directory_parity_bad(logic [41:0] block);
    for (int w = 0; w < 4; w++)
      if (way_parity_bad[set_index(block) * 4 + w])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int directory_free_way(int set);
    for (int w = 0; w < 4; w++)
      if (way_state[set * 4 + w] == ST_I)
        return set * 4 + w;
    return -1;
  endfunction

  function automatic int lowest_node(logic [31:0] vector);
    for (int k = 0; k < 32; k++)
      if (vector[k])
        return k;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Bench state: nodes
  // ------------------------------------------------------------------

  int cache_state[logic [46:0]];
  Request outstanding[logic [46:0]];
  int next_tid[32];

  function automatic logic [46:0] node_key(int node, logic [41:0] block);
    return {5'(node), block};
  endfunction

  function automatic int node_state(int node, logic [41:0] block);
    logic [46:0] key;
    key = node_key(node, block);
    return cache_state.exists(key) ? cache_state[key] : ST_I;
  endfunction

  function automatic void set_node_state(int node, logic [41:0] block, int state);
    logic [46:0] key;
    key = node_key(node, block);
    if (state == ST_I)
      cache_state.delete(key);
    else
      cache_state[key] = state;
  endfunction

  // ------------------------------------------------------------------
  // Bench state: ring stop, replies, actions
  // ------------------------------------------------------------------

  Request ring_q[$];
  Request rq_current;
  bit rq_ready_copy1 = 1'b0;
  bit rq_ready_copy2 = 1'b0;
  Request slot_request[longint];
  bit slot_optional[longint];
  longint last_sample_cycle = -100;
  int hold_count[1024];
  logic [41:0] lazy_block;
  bit lazy_pending = 1'b0;

  Action live[$];
  Action recent_retired[$];

  // measured workload window
  int measured_offered = 0;
  int measured_accepted = 0;
  longint measured_first = -1;
  longint measured_last = -1;

  // activity for the hang watchdog
  longint last_activity = 0;
  int replies_seen = 0;
  int messages_seen = 0;
  int commands_seen = 0;
  int acks_sent = 0;

  // register expectations
  int expect_parity_count = 0;
  int expect_no_window_min = 0;
  int expect_no_window_max = 0;
  bit expect_error_parity = 1'b0;
  bit expect_error_window = 1'b0;
  int expect_directory_parity_count = 0;
  bit expect_error_directory_parity = 1'b0;
  int expect_dropped_min = 0;
  int expect_dropped_max = 0;

  // ------------------------------------------------------------------
  // Bench state: commands and firmware
  // ------------------------------------------------------------------

  Expected expected_q[$];
  Expected floating_q[$];
  logic [127:0] command_history[int];
  logic [127:0] old_history[int];
  int command_base = 0;
  int command_next = 0;
  bit resend_mode = 1'b0;
  int resend_low = 0;
  int resend_expect = -1;
  int generated_possible = 0;
  int ack_sent_count = 0;
  int ack_sure_count = 0;
  longint ack_send_cycle[$];
  int ack_send_value[$];
  bit command_uncertain = 1'b0;
  Action command_action[int];

  logic [127:0] command_rx_data[$];
  longint command_rx_cycle[$];
  bit command_rx_work[$];

  // firmware work items
  typedef struct {
    logic [127:0] command;
    int index;
    longint ready;
    int stage;
  } work_t;
  work_t work_q[$];
  bit work_active = 1'b0;
  work_t work;

  // replies waiting for fr_*
  logic [127:0] reply_q[$];
  longint reply_not_before[$];
  bit reply_lazy[$];
  bit fr_busy = 1'b0;
  bit fr_busy_lazy = 1'b0;
  logic [127:0] fr_event_data[$];
  longint fr_event_cycle[$];
  longint fr_event_ps[$];
  bit fr_event_lazy[$];
  int stale_replies_on_reset = 0;
  int replay_delay = 0;

  // firmware-started actions whose set is held
  typedef struct {
    int set;
    int kind;
    Action action;
    longint expire;
    logic [41:0] block;
    bit lazy;
    bit sent;
  } pending_t;
  pending_t fw_pending[$];
  longint last_fw_send = -1000;

  // RESET taken from fc_* since the last core reset; a RESET still offered from before that reset is not it
  bit reset_command_taken = 1'b0;
  bit reset_offered_stale = 1'b0;
  bit fr_event_after_reset[$];

  // A REPLAY that races one read for a freed way is applied once the read's reply or the REPLAY's own
  // first message shows which of the two reached X3 first.
  Request race_read;
  bit deferred_replay_open = 1'b0;
  Action deferred_replay_action;
  longint deferred_replay_edge;
  bit replay_found_full = 1'b0;

  // an action retried under S6 may wait at the head of the reply queue, which can hold rq_ready low (S2)
  bit head_action_waiting = 1'b0;

  // ------------------------------------------------------------------
  // Bench state: credit guard
  // ------------------------------------------------------------------

  // Per sample edge: the commands that its request wrote, and 2 when it was a writeback that the guard
  // let through, 1 when that is not known, 0 otherwise.
  int edge_commands[longint];
  int edge_writeback[longint];
  longint deciding_edge = -1;
  bit slot_silent[longint];
  bit flush_held = 1'b0;
  bit overrun_watch = 1'b0;
  int overrun_beats = 0;
  int silent_beats = 0;
  int full_ready_low = 0;
  int guard_retries[string];
  int replies_applied = 0;
  longint last_reply_edge = -1;
  longint core_ready_edge = -1;
  int resent_commands = 0;

  // acknowledgments waiting for sa_*
  typedef struct {
    longint due;
    int node;
    logic [63:0] word;
    Action action;
    bit data;
  } ack_t;
  ack_t ack_q[$];
  bit sa_ready_copy1 = 1'b0;
  bit sa_ready_copy2 = 1'b0;
  bit sa_current = 1'b0;
  ack_t sa_item;

  // message delay line
  logic [127:0] message_data[$];
  longint message_edge[$];
  bit sn_ready_history[3];

  // update queue upper bound per bank
  int ub_occupancy[4];
  bit ub_lookup[4][256];
  int ub_update[4][256];
  int ub_history[4][256];
  longint ub_edge = 0;
  int sampled_bank_history[4][256];

  // ------------------------------------------------------------------
  // Reset of the bench's core-side model
  // ------------------------------------------------------------------

  function automatic void model_core_reset();
    directory_clear();
    cache_state.delete();
    outstanding.delete();
    ring_q.delete();
    live.delete();
    recent_retired.delete();
    ack_q.delete();
    expected_q.delete();
    floating_q.delete();
    old_history = command_history;
    command_history.delete();
    command_action.delete();
    command_next = 0;
    resend_mode = 1'b0;
    generated_possible = 0;
    ack_sent_count = 0;
    ack_sure_count = 0;
    ack_send_cycle.delete();
    ack_send_value.delete();
    command_uncertain = 1'b0;
    fw_pending.delete();
    for (int i = 0; i < 1024; i++)
      hold_count[i] = 0;
    for (int b = 0; b < 4; b++) begin
      ub_occupancy[b] = 0;
      for (int e = 0; e < 256; e++) begin
        ub_lookup[b][e] = 1'b0;
        ub_update[b][e] = 0;
        ub_history[b][e] = 0;
        sampled_bank_history[b][e] = 0;
      end
    end
    foreach (slot_optional[k])
      slot_optional[k] = 1'b1;
    for (int i = 0; i < 16; i++)
      for (int f = 0; f < 5; f++)
        window_shadow[i][f] = '0;
    expect_parity_count = 0;
    expect_no_window_min = 0;
    expect_no_window_max = 0;
    expect_error_parity = 1'b0;
    expect_error_window = 1'b0;
    expect_directory_parity_count = 0;
    expect_error_directory_parity = 1'b0;
    expect_dropped_min = 0;
    expect_dropped_max = 0;
    lazy_pending = 1'b0;
    core_synced = 1'b0;
    fw_expect_reset = 1'b1;
    rq_current = null;
    edge_commands.delete();
    edge_writeback.delete();
    flush_held = 1'b0;
    reset_command_taken = 1'b0;
    deferred_replay_open = 1'b0;
    race_read = null;
  endfunction

  // ------------------------------------------------------------------
  // Node requests
  // ------------------------------------------------------------------

  function automatic Request make_node_request(int node, logic [41:0] block, int opcode,
                                               logic [3:0] bad_lanes, int delay);
    Request r;
    logic [47:0] address;
    r = new();
    address = {block, 6'($urandom_range(63))};
    r.node = node;
    r.block = block;
    r.opcode = opcode;
    r.tid = next_tid[node];
    next_tid[node] = (next_tid[node] + 1) & 16'hFFFF;
    r.bad_parity = bad_lanes != 0;
    r.bad_lanes = bad_lanes;
    r.data = make_request(address, opcode, node, r.tid, 17'($urandom), bad_lanes);
    r.due = cycle + delay;
    r.resend = 1'b1;
    last_activity = cycle;
    return r;
  endfunction

  // issue a request for a node, keeping its cache state consistent
  function automatic Request issue_now(int node, logic [41:0] block, int opcode, int delay = 2,
                                       logic [3:0] bad_lanes = 4'b0);
    Request r;
    r = make_node_request(node, block, opcode, bad_lanes, delay);
    if (opcode == OP_WRITEBACK && bad_lanes == 0)
      set_node_state(node, block, ST_I);
    outstanding[node_key(node, block)] = r;
    ring_q.push_back(r);
    return r;
  endfunction

  // tests hand their requests to the clk process, which issues them at the next edge
  Request issue_q[$];
  int issue_delay[$];
  logic [3:0] issue_lanes[$];

  function automatic Request issue(int node, logic [41:0] block, int opcode, int delay = 2,
                                   logic [3:0] bad_lanes = 4'b0);
    Request r;
    r = new();
    r.node = node;
    r.block = block;
    r.opcode = opcode;
    issue_q.push_back(r);
    issue_delay.push_back(delay);
    issue_lanes.push_back(bad_lanes);
    return r;
  endfunction

  function automatic void take_issued();
    while (issue_q.size() != 0) begin
      Request r;
      Request made;
      r = issue_q.pop_front();
      made = make_node_request(r.node, r.block, r.opcode, issue_lanes.pop_front(), issue_delay.pop_front() - 1);
      r.data = made.data;
      r.tid = made.tid;
      r.bad_parity = made.bad_parity;
      r.bad_lanes = made.bad_lanes;
      r.due = made.due;
      r.resend = !r.once;
      if (r.opcode == OP_WRITEBACK && !r.bad_parity)
        set_node_state(r.node, r.block, ST_I);
      outstanding[node_key(r.node, r.block)] = r;
      ring_q.push_back(r);
    end
  endfunction

  function automatic bit node_busy(int node, logic [41:0] block);
    return outstanding.exists(node_key(node, block));
  endfunction

  // ------------------------------------------------------------------
  // Actions
  // ------------------------------------------------------------------

  function automatic Action live_action(logic [41:0] block);
    for (int i = live.size() - 1; i >= 0; i--)
      if (live[i].block == block && !live[i].retired)
        return live[i];
    return null;
  endfunction

  function automatic Action action_by_entry(int entry);
    foreach (live[i])
      if (live[i].entry == entry && !live[i].retired)
        return live[i];
    return null;
  endfunction

  function automatic void retire(Action a, longint stamp);
    a.retired = 1'b1;
    a.final_edge = stamp;
    for (int i = 0; i < live.size(); i++)
      if (live[i] == a) begin
        live.delete(i);
        break;
      end
    recent_retired.push_back(a);
  endfunction

  // stamp at which the entry may send its final message
  function automatic longint ready_edge(Action a);
    return a.last_event_edge;
  endfunction

  // 2 certain hit, 1 order free, 0 no hit, for a request sampled at n
  function automatic int busy_state(logic [41:0] block, longint n);
    Action a;
    a = live_action(block);
    if (a == null) begin
      foreach (recent_retired[i])
        if (recent_retired[i].block == block && recent_retired[i].final_edge >= n + 3)
          return 1;
      return 0;
    end
    if (a.waiting() || ready_edge(a) >= n + 3)
      return 2;
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // Occupancy bounds
  // ------------------------------------------------------------------

  function automatic void pat_bounds(longint x, output int free_min, output int free_max);
    int certain;
    int uncertain;
    certain = 0;
    uncertain = 0;
    foreach (live[i]) begin
      Action a;
      a = live[i];
      if (a.kind == ACT_EVICT && a.entry < 0) begin
        uncertain++;
        continue;
      end
      if (a.waiting() || ready_edge(a) >= x)
        certain++;
      else
        uncertain++;
    end
    foreach (recent_retired[i])
      if (recent_retired[i].final_edge >= x - 1)
        uncertain++;
    free_max = pat_depth - certain;
    free_min = pat_depth - certain - uncertain;
  endfunction

  function automatic void command_bounds(output int free_min, output int free_max);
    int used_min;
    int used_max;
    used_min = command_next + (expected_q.size() > 2 ? expected_q.size() - 2 : 0) - ack_sent_count;
    used_max = command_next + generated_possible + expected_q.size() + floating_q.size() - ack_sure_count;
    if (used_min < 0)
      used_min = 0;
    free_max = 64 - used_min;
    free_min = 64 - used_max;
    if (command_uncertain)
      free_min = -100;
  endfunction

  function automatic int bank_pressure(int bank, longint n);
    int worst;
    worst = 0;
    for (longint e = n - 4; e <= n; e++)
      if (e >= 0 && ub_history[bank][e & 255] > worst)
        worst = ub_history[bank][e & 255];
    if (n > ub_edge)
      worst = worst + int'(n - ub_edge);
    return worst;
  endfunction

  // acknowledgments that may have reached the core by edge e
  function automatic int acks_by(longint e);
    int acks;
    acks = ack_sure_count;
    foreach (ack_send_cycle[i])
      if (ack_send_cycle[i] <= e && ack_send_value[i] > acks)
        acks = ack_send_value[i];
    return acks;
  endfunction

  // most command slots that can be free now
  function automatic int command_free_high();
    if (flush_held)
      return fw_in_reset ? 0 : 64;
    return 64 - command_next - expected_q.size() + ack_sent_count;
  endfunction

  // The guard counts the free slots after edge n+1 and the writeback sampled at n-1. It returns 2 when
  // it must retry a writeback sampled at n, 1 when it may, 0 when it must not.
  function automatic int guard_state(longint n, output int free_high);
    int ahead;
    int written;
    int free_low;
    if (flush_held) begin
      free_high = fw_in_reset ? 0 : 64;
      return fw_in_reset ? 2 : 1;
    end
    ahead = edge_writeback.exists(n - 1) ? edge_writeback[n - 1] : 0;
    written = command_next + expected_q.size();
    if (edge_commands.exists(n - 1))
      written -= edge_commands[n - 1];
    free_high = 64 - written + acks_by(n + 1);
    free_low = 64 - written - (fw_expect_reset ? 1 : 0) - floating_q.size() - generated_possible + ack_sure_count;
    if (command_uncertain)
      free_low = 0;
    if (free_high <= 0 || (free_high == 1 && ahead == 2))
      return 2;
    if (free_low >= 2 || (free_low == 1 && ahead == 0))
      return 0;
    return 1;
  endfunction

  function automatic bit firmware_window_open();
    return fw_pending.size() != 0 || cycle - last_fw_send < 64;
  endfunction

  // ------------------------------------------------------------------
  // Directory effects of an accepted coherent request
  // ------------------------------------------------------------------

  function automatic void note_update(int bank, longint stamp);
    if (stamp <= ub_edge)
      ub_occupancy[bank]++;
    else
      ub_update[bank][stamp & 255]++;
  endfunction

  function automatic void install(int index, logic [41:0] block, int state, logic [31:0] sharers,
                                  longint stamp);
    int set;
    set = index / 4;
    if (way_state[index] == ST_I) begin
      set_fill_edge[set] = stamp;
      if (stamp - set_free_edge[set] < 64)
        set_placement_uncertain[set] = 1'b1;
    end
    way_block[index] = block;
    way_state[index] = state;
    way_sharers[index] = sharers;
    way_parity_bad[index] = 1'b0;
    if (state == ST_I)
      set_free_edge[set] = stamp;
  endfunction

  function automatic void add_snoop(Action a, int kind, int node);
    a.snoop_type.push_back(kind);
    a.snoop_dest.push_back(node);
  endfunction

  // a writeback whose hit may or may not have been cancelled leaves its block open until the next read
  logic [41:0] deferred_block;
  bit deferred_pending = 1'b0;
  longint deferred_edge;
  Expected deferred_command;

  // settle the open writeback from the first message of the read that follows it
  function automatic void settle_deferred(Action a, int kind);
    int index;
    bit freed;
    deferred_pending = 1'b0;
    a.deferred = 1'b0;
    index = directory_find(a.block);
    freed = is_final(kind) && index >= 0;
    if (freed) begin
      install(index, a.block, ST_I, '0, deferred_edge);
      note($sformatf("writeback of %h was looked up on its own", a.block));
    end else
      note($sformatf("writeback of %h hit the retiring entry", a.block));

    // a PARITY writeback's command must now report the same outcome
    if (deferred_command != null) begin
      deferred_command.freed = freed;
      if (freed)
        set_node_state(deferred_command.source, a.block, ST_I);
      deferred_command = null;
    end
    coherent_read(a, a.alloc_edge);
  endfunction

  // settle an open PARITY writeback from its command, before any read of the block has sent a message
  function automatic void settle_from_command(Expected c, bit freed);
    int index;
    deferred_pending = 1'b0;
    deferred_command = null;
    c.freed = freed;
    if (freed) begin
      index = directory_find(c.block);
      if (index >= 0)
        install(index, c.block, ST_I, '0, deferred_edge);
      set_node_state(c.source, c.block, ST_I);
    end
    if (freed)
      note($sformatf("PARITY writeback of %h was looked up on its own", c.block));
    else
      note($sformatf("PARITY writeback of %h hit the retiring entry", c.block));
    foreach (live[i])
      if (live[i].deferred && live[i].block == c.block) begin
        live[i].deferred = 1'b0;
        coherent_read(live[i], live[i].alloc_edge);
      end
  endfunction

  // decide a coherent read at X3 stamp x for action a
  function automatic void coherent_read(Action a, longint x);
    int index;
    int state;
    logic [31:0] sharers;
    int owner;
    bit exclusive;
    int free;
    exclusive = a.opcode != OP_READ_SHARED;
    index = directory_find(a.block);
    a.kind = ACT_COHERENT;
    a.final_known = 1'b1;
    a.last_event_edge = x;
    a.flag_expect = 1;
    if (index < 0) begin
      free = directory_free_way(set_index(a.block));
      if (free < 0) begin
        set_full(a, x);
        return;
      end
      install(free, a.block, exclusive ? ST_M : ST_E, 32'b1 << a.requester, x);
      a.final_type = exclusive ? MSG_GRANT_M : MSG_GRANT_E;
      note_update(bank_of(a.block), x);
      return;
    end
    state = way_state[index];
    sharers = way_sharers[index];
    if (state == ST_S) begin
      if (exclusive) begin
        for (int k = 0; k < 32; k++)
          if (sharers[k] && k != a.requester)
            add_snoop(a, MSG_INVALIDATE, k);
        a.final_type = MSG_GRANT_M;
        install(index, a.block, ST_M, 32'b1 << a.requester, x);
        note_update(bank_of(a.block), x);
      end else begin
        a.final_type = MSG_GRANT_S;
        if (!sharers[a.requester]) begin
          install(index, a.block, ST_S, sharers | (32'b1 << a.requester), x);
          note_update(bank_of(a.block), x);
        end
      end
      return;
    end
    owner = lowest_node(sharers);
    if (owner == a.requester) begin
      a.final_type = exclusive ? MSG_GRANT_M : MSG_GRANT_E;
      a.wait_from = owner;
      a.flag_expect = 0;
      if (exclusive && state != ST_M) begin
        install(index, a.block, ST_M, sharers, x);
        note_update(bank_of(a.block), x);
      end
      return;
    end
    a.wait_from = owner;
    a.flag_expect = 0;
    if (exclusive) begin
      add_snoop(a, MSG_SNOOP_INV, owner);
      a.final_type = MSG_GRANT_M;
      install(index, a.block, ST_M, 32'b1 << a.requester, x);
    end else begin
      add_snoop(a, MSG_SNOOP_SHARED, owner);
      a.final_type = MSG_GRANT_S;
      install(index, a.block, ST_S, (32'b1 << owner) | (32'b1 << a.requester), x);
    end
    note_update(bank_of(a.block), x);
  endfunction

  // a read that finds its set full waits for firmware
  function automatic void set_full(Action a, longint x);
    Expected c;
    int set;
    int way;
    int index;
    set = set_index(a.block);
    way = int'(tag_of(a.block) & 29'd3);
    index = set * 4 + way;
    a.kind = ACT_SET_FULL;
    a.final_known = 1'b0;
    c = new();
    c.kind = CMD_SET_FULL;
    c.alternative = CMD_SET_FULL;
    c.has_entry = 1'b1;
    c.action = a;
    c.block = a.block;
    c.opcode = a.opcode;
    c.source = a.requester;
    c.tid = a.tid;
    c.window_class = a.window_class;
    c.class_known = 1'b1;
    c.set = set;
    c.victim_known = !set_placement_uncertain[set] && (x - set_fill_edge[set] > 64);
    c.victim_tag = tag_of(way_block[index]);
    c.victim_state = way_state[index];
    c.victim_way = way;
    for (int w = 0; w < 4; w++) begin
      c.set_tags[w] = tag_of(way_block[set * 4 + w]);
      c.set_states[w] = way_state[set * 4 + w];
    end
    if (a.request == null)
      floating_q.push_back(c);
    else begin
      expected_q.push_back(c);
      if (deciding_edge >= 0)
        edge_commands[deciding_edge]++;
    end
  endfunction

  // a writeback sampled at n, always accepted
  function automatic void writeback_effect(Request r, longint n);
    Action a;
    int index;
    int state;
    a = live_action(r.block);
    if (a != null) begin
      if (a.waiting() || ready_edge(a) >= n + 3) begin
        if (a.wait_from == r.node && !a.data_by_ack && !a.data_by_writeback) begin
          a.data_by_writeback = 1'b1;
          a.flag_expect = 2;
          a.last_event_edge = n + 3;
        end
        return;
      end
    end
    index = directory_find(r.block);
    if (index < 0)
      return;
    state = way_state[index];
    if ((state == ST_E || state == ST_M) && lowest_node(way_sharers[index]) == r.node) begin
      if (a != null) begin
        note($sformatf("writeback of %h from %0d meets a retiring entry; the next read of the block settles it",
                       r.block, r.node));
        deferred_block = r.block;
        deferred_pending = 1'b1;
        deferred_edge = n + 3;
        deferred_command = null;
        return;
      end
      install(index, r.block, ST_I, '0, n + 3);
      note_update(bank_of(r.block), n + 3);
    end
  endfunction

  // A WRITEBACK with wrong parity in lane 3 alone, that hands nothing over, frees its owner's way as a
  // correct one does. The sender gives up its copy only here. Elsewhere the bench keeps it, because a
  // node that had dropped it would leave the next read of the block waiting for ever.
  function automatic void parity_writeback_effect(Request r, longint n, int window_class, Expected c);
    Action a;
    int index;
    if (r.bad_lanes[2:0] != 0 || !(window_class inside {CLASS_LOCAL, CLASS_REMOTE}))
      return;
    if (directory_parity_bad(r.block))
      return;
    a = live_action(r.block);
    if (a != null && (a.waiting() || ready_edge(a) >= n + 3))
      return;
    index = directory_find(r.block);
    if (index < 0 || !(way_state[index] inside {ST_E, ST_M}) || lowest_node(way_sharers[index]) != r.node)
      return;
    c.freed_way = index % 4;
    c.freed_state = way_state[index];
    c.freed_way_known = !set_placement_uncertain[index / 4];
    note_update(bank_of(r.block), n + 3);

    // leave the block open when the hit on a retiring entry may or may not be cancelled
    if (a != null) begin
      note($sformatf("PARITY writeback of %h from %0d meets a retiring entry; its command or the next read settles it",
                     r.block, r.node));
      c.freed = 2;
      deferred_block = r.block;
      deferred_pending = 1'b1;
      deferred_edge = n + 3;
      deferred_command = c;
      return;
    end
    c.freed = 1;
    install(index, r.block, ST_I, '0, n + 3);
    set_node_state(r.node, r.block, ST_I);
    note($sformatf("PARITY writeback of %h from owner %0d frees way %0d (state %0d)", r.block, r.node,
                   c.freed_way, c.freed_state));
  endfunction

  // ------------------------------------------------------------------
  // Reply check and accept or retry decision
  // ------------------------------------------------------------------

  function automatic int route_of(Request r, output int window_class, output int alternative);
    window_class = window_class_of(r.block);
    alternative = -1;
    if (r.bad_parity)
      return ROUTE_PARITY;
    if (window_class == CLASS_NONE)
      return ROUTE_ERROR;
    if (window_class == CLASS_FIRMWARE) begin
      if (r.opcode < OP_READ_SHARED || r.opcode > OP_WRITE_IO)
        alternative = CMD_ERROR;
      return ROUTE_REQUEST;
    end
    if (r.opcode == OP_READ_IO || r.opcode == OP_WRITE_IO)
      return window_class == CLASS_IO ? ROUTE_IO : ROUTE_ERROR;
    if (window_class == CLASS_IO) begin
      alternative = CMD_REQUEST;
      return ROUTE_ERROR;
    end
    if (r.opcode < OP_READ_SHARED || r.opcode > OP_WRITEBACK)
      return ROUTE_ERROR;
    return ROUTE_COHERENT;
  endfunction

  function automatic Expected firmware_command(Request r, int kind, int alternative, int window_class,
                                               Action a);
    Expected c;
    c = new();
    c.kind = kind;
    c.alternative = alternative < 0 ? kind : alternative;
    c.has_entry = a != null;
    c.action = a;
    c.block = r.block;
    c.opcode = r.opcode;
    c.source = r.node;
    c.tid = r.tid;
    c.window_class = window_class;
    c.class_known = window_class != CLASS_NONE;
    c.raw = r.data;
    expected_q.push_back(c);
    if (deciding_edge >= 0)
      edge_commands[deciding_edge]++;
    return c;
  endfunction

  function automatic Action new_action(Request r, int kind, int window_class, longint x);
    Action a;
    a = new();
    a.kind = kind;
    a.block = r.block;
    a.requester = r.node;
    a.tid = r.tid;
    a.opcode = r.opcode;
    a.window_class = window_class;
    a.class_known = window_class != CLASS_NONE;
    a.alloc_edge = x;
    a.last_event_edge = x;
    a.request = r;
    live.push_back(a);
    return a;
  endfunction

  function automatic bit set_full_predicted(Request r);
    if (directory_find(r.block) >= 0)
      return 1'b0;
    return directory_free_way(set_index(r.block)) < 0;
  endfunction

  function automatic void node_settled(Request r);
    logic [46:0] key;
    key = node_key(r.node, r.block);
    r.settled = 1'b1;
    if (outstanding.exists(key) && outstanding[key] == r)
      outstanding.delete(key);
  endfunction

  // 2 a writeback with bad parity sampled at n hands the action to firmware, 1 the order is free, 0 it does not
  function automatic int parity_handoff(Action a, longint n);
    if (a == null || a.handed || a.wait_from < 0 || a.data_by_writeback)
      return 0;
    if (a.kind == ACT_EVICT && a.entry < 0)
      return 1;
    if (!a.data_by_ack)
      return 2;
    if (a.data_ack_edge < n)
      return 0;
    if (a.data_ack_edge <= n + 3)
      return 1;
    return 2;
  endfunction

  // the action stops waiting for data and waits for a DONE that names its PARITY command
  function automatic void hand_to_firmware(Action a);
    if (trace)
      note($sformatf("action on %h handed to firmware", a.block));
    a.handed = 1'b1;
    a.wait_from = -1;
    a.final_known = 1'b0;
    if (a.kind != ACT_EVICT) begin
      a.handed_final = a.final_type;
      a.kind = ACT_FIRMWARE;
    end
  endfunction

  function automatic string writeback_kind(Request r, int route);
    int window_class;
    window_class = window_class_of(r.block);
    if (route == ROUTE_PARITY)
      return "wrong lane parity";
    if (route == ROUTE_REQUEST)
      return "firmware-only window";
    if (route == ROUTE_ERROR)
      return window_class == CLASS_IO ? "I/O window" : "no window";
    if (directory_parity_bad(r.block))
      return "directory parity error in the set";
    return window_class == CLASS_REMOTE ? "correct, remote window" : "correct, local window";
  endfunction

  // check a writeback's reply against the credit guard; 1 when the guard retried it
  function automatic bit guard_retried(Request r, longint n, bit retry, int route);
    int state;
    int free_high;
    int late;
    state = guard_state(n, free_high);
    edge_writeback[n] = 2;
    if (!retry) begin
      if (state == 2)
        fail($sformatf("WRITEBACK from node %0d tid %h sampled at %0d accepted with at most %0d command slots free%s",
                       r.node, r.tid, n, free_high, free_high > 0 ? " behind a writeback" : ""));
      return 1'b0;
    end
    if (state == 0)
      return 1'b0;

    // a retry that the late rule may also explain leaves the writeback ahead of the next one unknown
    late = late_rule_state(r, n, route);
    edge_writeback[n] = state == 1 && late != 0 ? 1 : 0;
    if (state == 2 || late == 0) begin
      string reason;
      if (free_high > 0)
        reason = "one free behind a writeback";
      else
        reason = "none free";
      guard_retries[{reason, ": ", writeback_kind(r, route)}]++;
    end
    r.retries++;
    if (r.retries > 3000)
      fail($sformatf("WRITEBACK from node %0d tid %h block %h retried 3000 times", r.node, r.tid, r.block));
    if (r.resend) begin
      r.due = cycle + $urandom_range(12, 1);
      ring_q.push_back(r);
    end else
      node_settled(r);
    return 1'b1;
  endfunction

  // apply a REPLAY held open by its race with race_read
  function automatic void resolve_deferred_replay(string how);
    Action a;
    string outcome;
    if (!deferred_replay_open)
      return;
    deferred_replay_open = 1'b0;
    a = deferred_replay_action;
    if (a.retired || a.kind != ACT_SET_FULL)
      return;
    a.request = null;
    coherent_read(a, deferred_replay_edge);
    replay_found_full = a.kind == ACT_SET_FULL;
    if (replay_found_full)
      generated_possible++;
    outcome = "takes the freed way";
    if (replay_found_full)
      outcome = "finds the set full and needs SET_FULL";
    note($sformatf("REPLAY of entry %0d settled: %s, so it %s", a.entry, how, outcome));
  endfunction

  // A writeback past the credit whose bank's update queue may be full is retried with no effect. Within
  // the credit this never happens. The bound on the queue after edge n+1 takes the most over the edges
  // n-1 to n+1 and one more update, because the model's port may write an update one edge earlier than
  // the slice does.
  int update_queue_retries = 0;

  function automatic bit update_queue_retried(Request r, longint n, bit retry);
    int free_high;
    int bank;
    int queued;
    if (!retry || !r.past_credit || guard_state(n, free_high) == 2)
      return 1'b0;
    bank = bank_of(r.block);
    queued = 0;
    for (longint e = n - 1; e <= n + 1; e++)
      if (e <= ub_edge && ub_history[bank][e & 255] > queued)
        queued = ub_history[bank][e & 255];
    if (n + 1 > ub_edge)
      queued += int'(n + 1 - ub_edge);
    if (queued + 1 + sampled_bank_history[bank][(n - 1) & 255] < 8)
      return 1'b0;
    edge_writeback[n] = 1;
    update_queue_retries++;
    r.retries++;
    if (r.retries > 3000)
      fail($sformatf("WRITEBACK from node %0d tid %h block %h retried 3000 times", r.node, r.tid, r.block));
    if (r.resend) begin
      r.due = cycle + $urandom_range(12, 1);
      ring_q.push_back(r);
    end else
      node_settled(r);
    return 1'b1;
  endfunction

  // An accepted read took the way first, so the open REPLAY is applied behind it. A retried read met the
  // set full, before the EVICT or behind the REPLAY, and leaves the REPLAY open.
  task automatic decide(Request r, longint n, bit retry);
    if (deferred_replay_open && r == race_read) begin
      if (retry) begin
        r.retries++;
        r.due = cycle + $urandom_range(12, 1);
        ring_q.push_back(r);
        return;
      end
      decide_request(r, n, retry);
      resolve_deferred_replay("node 2's read took the freed way first");
      return;
    end
    decide_request(r, n, retry);
  endtask

  task automatic decide_request(Request r, longint n, bit retry);
    int window_class;
    int alternative;
    int route;
    bit needs_firmware;
    bit needs_entry;
    int busy;
    int pat_min;
    int pat_max;
    int command_min;
    int command_max;
    bit must_retry;
    bit may_retry;
    string why;
    longint x;
    Action a;
    x = n + 3;
    route = route_of(r, window_class, alternative);
    if (trace)
      note($sformatf("reply n=%0d node %0d tid %h op %0d block %h retry %0d busy %0d bank %0d pressure %0d",
                     n, r.node, r.tid, r.opcode, r.block, retry, busy_state(r.block, n), bank_of(r.block),
                     bank_pressure(bank_of(r.block), n)));

    // writebacks are accepted, parity errors included, unless the credit guard or the late writeback rule retries them
    if (r.opcode == OP_WRITEBACK) begin
      if (update_queue_retried(r, n, retry))
        return;
      if (guard_retried(r, n, retry, route))
        return;
      if (late_writeback_retried(r, n, retry, route))
        return;
      r.accepted = 1'b1;
      node_settled(r);
      case (route)
        ROUTE_PARITY: begin
          int handoff;
          Expected c;
          expect_parity_count++;
          expect_error_parity = 1'b1;
          a = live_action(r.block);
          handoff = parity_handoff(a, n);
          c = firmware_command(r, CMD_PARITY, -1, window_class, handoff != 0 ? a : null);
          c.entry_optional = handoff == 1;
          if (handoff == 1)
            a.handoff_open = 1'b1;
          if (handoff == 2)
            hand_to_firmware(a);
          if (handoff == 0)
            parity_writeback_effect(r, n, window_class, c);
        end
        ROUTE_COHERENT: begin
          if (directory_parity_bad(r.block) && busy_state(r.block, n) == 0) begin
            void'(firmware_command(r, CMD_DIR_PARITY, -1, window_class, null));
            expect_directory_parity_count++;
            expect_error_directory_parity = 1'b1;
          end else
            writeback_effect(r, n);
        end
        ROUTE_REQUEST: begin
          void'(firmware_command(r, CMD_REQUEST, alternative, window_class, null));
          if (alternative >= 0)
            expect_no_window_max++;
        end
        default: begin
          void'(firmware_command(r, CMD_ERROR, alternative, window_class, null));
          expect_no_window_max++;
          if (alternative < 0)
            expect_no_window_min++;
          expect_error_window = expect_error_window || alternative < 0;
        end
      endcase
      return;
    end

    // collect what may and what must retry this request
    needs_entry = route != ROUTE_PARITY;
    needs_firmware = route == ROUTE_REQUEST || route == ROUTE_ERROR || route == ROUTE_PARITY ||
                     (route == ROUTE_COHERENT && (set_full_predicted(r) || directory_parity_bad(r.block)));
    busy = busy_state(r.block, n);
    pat_bounds(x, pat_min, pat_max);
    command_bounds(command_min, command_max);
    must_retry = 1'b0;
    may_retry = 1'b0;
    why = "";
    if (busy == 2 && route != ROUTE_PARITY) begin
      must_retry = 1'b1;
      why = "S1 block busy";
    end
    if (busy != 0)
      may_retry = 1'b1;
    if (needs_firmware && command_max < 16) begin
      must_retry = 1'b1;
      why = $sformatf("S6 at most %0d command entries free", command_max);
    end
    if (needs_firmware && command_min < 16)
      may_retry = 1'b1;
    if (needs_entry && pat_max <= 2) begin
      must_retry = 1'b1;
      why = $sformatf("S5 at most %0d PAT entries free", pat_max);
    end
    if (needs_entry && pat_min <= 2)
      may_retry = 1'b1;
    if (bank_pressure(bank_of(r.block), n) >= 4)
      may_retry = 1'b1;
    if (lazy_pending && r.block == lazy_block)
      may_retry = 1'b1;

    if (retry) begin
      if (!must_retry && !may_retry)
        fail($sformatf("request op %0d node %0d tid %h block %h sampled at %0d retried with no rule that allows it (free PAT %0d..%0d, command %0d..%0d)",
                       r.opcode, r.node, r.tid, r.block, n, pat_min, pat_max, command_min, command_max));
      r.retries++;
      if (r.retries > 3000)
        fail($sformatf("request node %0d tid %h block %h retried 3000 times", r.node, r.tid, r.block));
      if (r.resend) begin
        r.due = cycle + $urandom_range(12, 1);
        ring_q.push_back(r);
      end else
        node_settled(r);
      return;
    end
    if (must_retry)
      fail($sformatf("request op %0d node %0d tid %h block %h sampled at %0d accepted against %s",
                     r.opcode, r.node, r.tid, r.block, n, why));
    r.accepted = 1'b1;

    // apply the accepted request
    case (route)
      ROUTE_PARITY: begin
        expect_parity_count++;
        expect_error_parity = 1'b1;
        void'(firmware_command(r, CMD_PARITY, -1, window_class, null));
        node_settled(r);
      end
      ROUTE_IO: begin
        a = new_action(r, ACT_IO, window_class, x);
        a.final_type = r.opcode == OP_READ_IO ? MSG_IO_READ : MSG_IO_WRITE;
        a.final_known = 1'b1;
      end
      ROUTE_REQUEST, ROUTE_ERROR: begin
        a = new_action(r, ACT_FIRMWARE, window_class, x);
        void'(firmware_command(r, route == ROUTE_REQUEST ? CMD_REQUEST : CMD_ERROR, alternative,
                               window_class, a));
        if (route == ROUTE_ERROR || alternative >= 0)
          expect_no_window_max++;
        if (route == ROUTE_ERROR && alternative < 0) begin
          expect_no_window_min++;
          expect_error_window = 1'b1;
        end
      end
      default: begin
        if (directory_parity_bad(r.block)) begin
          a = new_action(r, ACT_FIRMWARE, window_class, x);
          void'(firmware_command(r, CMD_DIR_PARITY, -1, window_class, a));
          expect_directory_parity_count++;
          expect_error_directory_parity = 1'b1;
          return;
        end
        a = new_action(r, ACT_COHERENT, window_class, x);
        if (deferred_pending && r.block == deferred_block)
          a.deferred = 1'b1;
        else
          coherent_read(a, x);
      end
    endcase
  endtask

  // reply slot assertion: every request sampled at n is answered from stamp n+4
  task automatic check_reply();
    Request r;
    longint n;
    bit optional;
    bit silent;
    n = cycle - 5;
    r = slot_request.exists(n) ? slot_request[n] : null;
    optional = slot_optional.exists(n) ? slot_optional[n] : 1'b0;
    silent = slot_silent.exists(n) ? slot_silent[n] : 1'b0;
    if (r != null) begin
      slot_request.delete(n);
      slot_optional.delete(n);
      slot_silent.delete(n);
    end
    edge_commands.delete(n - 4);
    edge_writeback.delete(n - 4);
    if (core_in_reset || (core_release_cycle >= 0 && cycle < core_release_cycle + 4))
      return;
    if (cycle < core_assert_cycle + 3)
      return;

    // a beat sampled before the directory clear ended is not taken
    if (silent && r != null) begin
      if (rs_valid)
        fail($sformatf("reply to the beat of node %0d tid %h sampled at %0d, before the directory clear ended",
                       r.node, r.tid, n));
      silent_beats++;
      if (r.resend) begin
        r.due = cycle + $urandom_range(12, 1);
        ring_q.push_back(r);
      end else
        node_settled(r);
      return;
    end
    if (rs_valid) begin
      if (r == null) begin
        fail("rs_valid high in a slot with no request sampled at edge n");
        return;
      end
      if (rs_src != 5'(r.node) || rs_tid != 16'(r.tid))
        fail($sformatf("reply for request sampled at %0d carries src %0d tid %h, expected src %0d tid %h",
                       n, rs_src, rs_tid, r.node, r.tid));
      replies_seen++;
      last_activity = cycle;
      if (optional)
        return;
      if (r.measured) begin
        measured_offered++;
        if (!rs_retry)
          measured_accepted++;
      end
      deciding_edge = n;
      decide(r, n, rs_retry);
      deciding_edge = -1;
    end else if (r != null && !optional) begin
      fail($sformatf("request node %0d tid %h sampled at %0d has no reply at edge %0d", r.node, r.tid, n, n + 4));
    end
  endtask

  // ------------------------------------------------------------------
  // Messages
  // ------------------------------------------------------------------

  function automatic void deliver_grant(int node, logic [41:0] block, int kind, int tid, int window_class);
    logic [46:0] key;
    int state;
    key = node_key(node, block);
    if (!outstanding.exists(key)) begin
      fail($sformatf("%s to node %0d for block %h that it did not request", message_name(kind), node, block));
      return;
    end
    if (outstanding[key].tid != tid)
      fail($sformatf("%s to node %0d carries tid %h, request tid %h", message_name(kind), node, tid, outstanding[key].tid));
    outstanding[key].settled = 1'b1;
    outstanding.delete(key);
    if (kind == MSG_FW_DONE || kind == MSG_IO_READ || kind == MSG_IO_WRITE)
      return;
    state = kind == MSG_GRANT_S ? ST_S : (kind == MSG_GRANT_E ? ST_E : ST_M);
    set_node_state(node, block, state);

    // check single writer and sharers
    for (int k = 0; k < 32; k++) begin
      int other;
      if (k == node)
        continue;
      other = node_state(k, block);
      if (state != ST_S && other != ST_I)
        fail($sformatf("%s of %h to node %0d while node %0d holds it in state %0d", message_name(kind), block, node, k, other));
      if (state == ST_S && (other == ST_E || other == ST_M))
        fail($sformatf("GRANT_S of %h to node %0d while node %0d holds it in E or M", block, node, k));
    end
  endfunction

  function automatic void deliver_snoop(int node, logic [41:0] block, int kind, int entry, Action a);
    int state;
    bit data;
    ack_t item;
    state = node_state(node, block);
    data = state == ST_E || state == ST_M;
    if (kind == MSG_INVALIDATE && data)
      fail($sformatf("INVALIDATE of %h to node %0d, which holds it in E or M", block, node));
    if (kind == MSG_SNOOP_SHARED)
      set_node_state(node, block, data ? ST_S : state);
    else
      set_node_state(node, block, ST_I);
    item.due = cycle + $urandom_range(ack_delay_max, ack_delay_min);
    item.node = node;
    item.word = make_ack(entry, node, data, block);
    item.action = a;
    item.data = data;
    ack_q.push_back(item);
  endfunction

  // pick the action that a message belongs to
  function automatic Action match_message(logic [41:0] block, int entry, int kind);
    Action unbound;
    unbound = null;
    foreach (live[i]) begin
      if (live[i].block != block || live[i].retired)
        continue;
      if (live[i].entry == entry)
        return live[i];
      if (live[i].entry < 0 && unbound == null)
        unbound = live[i];
    end
    return unbound;
  endfunction

  // create a lazily applied eviction at its first message
  function automatic Action lazy_eviction(logic [41:0] block, longint stamp);
    Action a;
    int index;
    a = new();
    a.kind = ACT_EVICT;
    a.block = block;
    a.final_known = 1'b1;
    a.last_event_edge = stamp;
    a.alloc_edge = stamp;
    index = directory_find(block);
    if (index >= 0) begin
      if (way_state[index] == ST_S) begin
        for (int k = 0; k < 32; k++)
          if (way_sharers[index][k])
            add_snoop(a, MSG_INVALIDATE, k);
      end else begin
        a.wait_from = lowest_node(way_sharers[index]);
        add_snoop(a, MSG_SNOOP_INV, a.wait_from);
      end
      install(index, block, ST_I, '0, stamp);
    end
    lazy_pending = 1'b0;
    live.push_back(a);
    return a;
  endfunction

  task automatic process_message(logic [127:0] m, longint stamp);
    int kind;
    int dest;
    int requester;
    int tid;
    int entry;
    logic [41:0] block;
    int window_class;
    bit flag;
    Action a;
    if (trace)
      note($sformatf("message at %0d: %h", stamp, m));
    kind = int'(m[3:0]);
    dest = int'(m[8:4]);
    requester = int'(m[13:9]);
    tid = int'(m[29:14]);
    entry = int'(m[35:30]);
    block = m[77:36];
    window_class = int'(m[79:78]);
    flag = m[80];
    messages_seen++;
    last_activity = cycle;
    if (kind < MSG_GRANT_S || kind > MSG_FW_DONE)
      fail($sformatf("message of unknown type %0d: %h", kind, m));
    if (kind == MSG_FW_DONE ? m[127:96] != 0 : m[127:81] != 0)
      fail($sformatf("%s has nonzero reserved bits: %h", message_name(kind), m));
    if (entry >= pat_depth)
      fail($sformatf("%s names PAT entry %0d of %0d", message_name(kind), entry, pat_depth));

    // find its action
    a = match_message(block, entry, kind);
    if ((a == null || (a.entry < 0 && a.snoops_sent >= a.snoop_type.size() && !is_final(kind))) &&
        lazy_pending && block == lazy_block && (kind == MSG_INVALIDATE || kind == MSG_SNOOP_INV)) begin
      if (live_action(block) != null)
        fail($sformatf("eviction of %h starts while another action on the block is live", block));
      a = lazy_eviction(block, stamp);
    end
    if (a == null) begin
      fail($sformatf("unexpected %s to node %0d for block %h entry %0d", message_name(kind), dest, block, entry));
      return;
    end
    if (deferred_replay_open && a == deferred_replay_action)
      resolve_deferred_replay("its grant came first");
    if (a.entry < 0) begin
      Action other;
      other = action_by_entry(entry);
      // the final message of an entry's previous action may trail a command that names its next one
      if (other != null && other != a) begin
        if (other.kind == ACT_EVICT && !other.waiting())
          retire(other, stamp);
        else if (!(is_final(kind) && other.command_index >= 0))
          fail($sformatf("%s for block %h uses PAT entry %0d, held by block %h", message_name(kind), block, entry, other.block));
      end
      a.entry = entry;
    end else if (a.entry != entry)
      fail($sformatf("%s for block %h carries entry %0d, the action holds entry %0d", message_name(kind), block, entry, a.entry));

    if (a.deferred)
      settle_deferred(a, kind);

    // common fields
    if (a.kind != ACT_EVICT) begin
      if (requester != a.requester || tid != a.tid)
        fail($sformatf("%s for block %h carries requester %0d tid %h, expected %0d tid %h",
                       message_name(kind), block, requester, tid, a.requester, a.tid));
      if (a.class_known && window_class != a.window_class)
        fail($sformatf("%s for block %h carries class %0d, expected %0d", message_name(kind), block, window_class, a.window_class));
    end

    if (!is_final(kind)) begin
      int i;
      i = a.snoops_sent;
      if (i >= a.snoop_type.size())
        fail($sformatf("unexpected %s to node %0d for block %h: no snoop is due", message_name(kind), dest, block));
      if (kind != a.snoop_type[i] || dest != a.snoop_dest[i])
        fail($sformatf("%s to node %0d for block %h, expected %s to node %0d",
                       message_name(kind), dest, block, message_name(a.snoop_type[i]), a.snoop_dest[i]));
      a.snoops_sent++;
      a.acks_pending++;
      deliver_snoop(dest, block, kind, entry, a);
      return;
    end

    // the final message retires the entry
    if (a.kind == ACT_EVICT)
      fail($sformatf("%s for block %h on a firmware eviction", message_name(kind), block));
    if (a.waiting())
      fail($sformatf("%s for block %h sent at %0d before its snoops, acknowledgments, data or firmware answer were in",
                     message_name(kind), block, stamp));
    if (stamp <= a.last_event_edge)
      fail($sformatf("%s for block %h sent at %0d, no later than its last acknowledgment or data at %0d",
                     message_name(kind), block, stamp, a.last_event_edge));
    if (kind != a.final_type)
      fail($sformatf("%s for block %h, expected %s", message_name(kind), block, message_name(a.final_type)));
    if (dest != a.requester)
      fail($sformatf("%s for block %h to node %0d, requester %0d", message_name(kind), block, dest, a.requester));
    if (is_grant(kind) && a.flag_expect != 2 && flag != a.flag_expect[0])
      fail($sformatf("%s for block %h has data-from-memory %0d, expected %0d", message_name(kind), block, flag, a.flag_expect));
    if (kind == MSG_FW_DONE) begin
      bit found;
      found = 1'b0;
      foreach (a.statuses[i])
        if (a.statuses[i] == int'(m[95:81]))
          found = 1'b1;
      if (!found)
        fail($sformatf("FW_DONE for block %h carries status %h that firmware did not send", block, m[95:81]));
    end
    retire(a, stamp);
    deliver_grant(dest, block, kind, tid, a.window_class);
  endtask

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------

  function automatic bit command_matches(Expected c, logic [127:0] d);
    int kind;
    kind = int'(d[3:0]);
    if (kind != c.kind && kind != c.alternative)
      return 1'b0;
    if (d[17] != c.has_entry && !c.entry_optional)
      return 1'b0;
    if (c.kind == CMD_PARITY)
      return d[113:18] == c.raw;
    return d[59:18] == c.block && int'(d[70:66]) == c.source && int'(d[86:71]) == c.tid;
  endfunction

  task automatic check_command_fields(Expected c, logic [127:0] d);
    int kind;
    int entry;
    kind = int'(d[3:0]);
    entry = int'(d[16:11]);
    if (!c.has_entry && entry != NO_ENTRY)
      fail($sformatf("%s without an entry carries entry %0d", command_name(kind), entry));
    if (c.kind == CMD_PARITY) begin
      if (d[113:18] != c.raw)
        fail($sformatf("PARITY command %h, expected raw request %h", d, c.raw));
      check_freed_way(c, d);
      return;
    end
    if (int'(d[65:60]) != c.opcode)
      fail($sformatf("%s carries opcode %0d, expected %0d", command_name(kind), d[65:60], c.opcode));
    if (c.class_known && int'(d[88:87]) != c.window_class)
      fail($sformatf("%s carries class %0d, expected %0d", command_name(kind), d[88:87], c.window_class));
    if (kind != CMD_SET_FULL) begin
      if (d[127:114] != 0)
        fail($sformatf("%s has nonzero bits 127:114: %h", command_name(kind), d));
      return;
    end
    if (d[127:122] != 0)
      fail($sformatf("SET_FULL has nonzero bits 127:122: %h", d));
    begin
      logic [28:0] tag;
      int way;
      int state;
      int index;
      tag = {d[117:114], d[113:89]};
      state = int'(d[119:118]);
      way = int'(d[121:120]);
      index = c.set * 4 + way;
      if (c.victim_known) begin
        if (way != c.victim_way || tag != c.victim_tag || state != c.victim_state)
          fail($sformatf("SET_FULL for block %h names victim way %0d tag %h state %0d, expected way %0d tag %h state %0d",
                         c.block, way, tag, state, c.victim_way, c.victim_tag, c.victim_state));
      end else begin
        int found;
        found = -1;
        for (int w = 0; w < 4; w++)
          if (c.set_states[w] != ST_I && c.set_tags[w] == tag)
            found = w;
        if (found < 0)
          fail($sformatf("SET_FULL for block %h names victim tag %h, which is not in its set", c.block, tag));
        else if (c.set_states[found] != state)
          fail($sformatf("SET_FULL for block %h names victim state %0d, the directory held %0d", c.block, state,
                         c.set_states[found]));

        // learn where the victim sits
        found = -1;
        for (int w = 0; w < 4; w++)
          if (way_state[c.set * 4 + w] != ST_I && tag_of(way_block[c.set * 4 + w]) == tag)
            found = c.set * 4 + w;
        if (found >= 0 && found != index) begin
          logic [41:0] block;
          int s;
          logic [31:0] v;
          block = way_block[index];
          s = way_state[index];
          v = way_sharers[index];
          way_block[index] = way_block[found];
          way_state[index] = way_state[found];
          way_sharers[index] = way_sharers[found];
          way_block[found] = block;
          way_state[found] = s;
          way_sharers[found] = v;
        end
      end
    end
  endtask

  // bits 127:114 of a PARITY command: bit 114, the state before in 119:118 and the freed way in 121:120
  task automatic check_freed_way(Expected c, logic [127:0] d);
    logic [13:0] expected;
    int set;
    int way;
    if (c.freed == 2 && deferred_command == c)
      settle_from_command(c, d[114]);
    if (c.freed == 2 && d[127:114] == 0)
      return;
    expected = '0;
    way = c.freed_way;
    if (c.freed != 0) begin
      if (!c.freed_way_known && d[114])
        way = int'(d[121:120]);
      expected[0] = 1'b1;
      expected[5:4] = 2'(c.freed_state);
      expected[7:6] = 2'(way);
    end
    if (d[127:114] != expected) begin
      fail($sformatf("PARITY command for the writeback of %h from node %0d has bits 127:114 %h, expected %h (%s)",
                     c.block, c.source, d[127:114], expected,
                     c.freed != 0 ? $sformatf("way %0d freed from state %0d", way, c.freed_state) : "nothing freed"));
      return;
    end

    // learn where the freed block sat when forwarding left its way uncertain
    set = set_index(c.block);
    if (c.freed != 0 && way != c.freed_way) begin
      logic [41:0] block;
      int state;
      logic [31:0] sharers;
      block = way_block[set * 4 + way];
      state = way_state[set * 4 + way];
      sharers = way_sharers[set * 4 + way];
      way_block[set * 4 + way] = way_block[set * 4 + c.freed_way];
      way_state[set * 4 + way] = way_state[set * 4 + c.freed_way];
      way_sharers[set * 4 + way] = way_sharers[set * 4 + c.freed_way];
      way_block[set * 4 + c.freed_way] = block;
      way_state[set * 4 + c.freed_way] = state;
      way_sharers[set * 4 + c.freed_way] = sharers;
    end
  endtask

  function automatic void firmware_take(logic [127:0] d, int index);
    work_t w;
    w.command = d;
    w.index = index;
    w.ready = cycle + $urandom_range(fw_delay_max, fw_delay_min);
    w.stage = 0;
    work_q.push_back(w);
  endfunction

  // A command may name an entry whose previous action has retired while its final message still waits
  // for sn_ready, so hold the command check until that message has been seen. The previous action may be
  // on the same block, because a request to it is no longer retried once the entry has retired.
  function automatic bit entry_message_in_flight(logic [127:0] d, longint received);
    Action a;
    if (!d[17] || int'(d[3:0]) == CMD_PARITY || cycle - received > 64)
      return 1'b0;
    a = action_by_entry(int'(d[16:11]));
    if (a == null)
      return 1'b0;
    return !a.waiting() && a.kind != ACT_EVICT;
  endfunction

  // check the whole RESET word (Commands, After a core reset)
  function automatic void check_reset_command(logic [127:0] d);
    logic [127:0] expected;
    expected = '0;
    expected[3:0] = 4'(CMD_RESET);
    expected[16:11] = 6'(NO_ENTRY);
    if (d !== expected)
      fail($sformatf("RESET command %h, expected %h: sequence 0, entry %0d and bits 127:17 zero", d, expected,
                     NO_ENTRY));
  endfunction

  logic [127:0] last_parity_command;
  int parity_commands_seen = 0;

  task automatic check_command(logic [127:0] d, bit take);
    int kind;
    int number;
    int entry;
    Expected c;
    kind = int'(d[3:0]);
    number = int'(d[10:4]);
    entry = int'(d[16:11]);
    commands_seen++;
    last_activity = cycle;
    if (trace)
      note($sformatf("command: %h", d));

    // the first command after a core reset
    if (fw_expect_reset) begin
      if (kind == CMD_RESET) begin
        fw_expect_reset = 1'b0;
        flush_held = 1'b0;
        command_base = number;
        command_history[0] = d;
        command_next = 1;
        if (take)
          firmware_take(d, 0);
        return;
      end
      foreach (old_history[i])
        if (old_history[i] == d)
          return;
      fail($sformatf("%s before RESET after a core reset: %h", command_name(kind), d));
    end

    // commands sent again after a firmware reset
    if (resend_mode) begin
      int index;
      index = -1;
      for (int i = resend_low; i < command_next; i++)
        if (((command_base + i) & 127) == number)
          index = i;
      if (index >= 0) begin
        if (resend_expect >= 0 && index != resend_expect)
          fail($sformatf("command sequence %0d sent again out of order, expected %0d", number,
                         (command_base + resend_expect) & 127));
        if (command_history[index] != d)
          fail($sformatf("command %0d sent again with other contents: %h, first %h", number, d, command_history[index]));
        if (resend_expect < 0) begin
          ack_sure_count = index;
          ack_sent_count = index;
          command_uncertain = 1'b0;
        end
        resend_expect = index + 1;
        resent_commands++;
        if (take)
          firmware_take(d, index);
        return;
      end
      if (resend_expect < 0) begin
        ack_sure_count = command_next;
        ack_sent_count = command_next;
        command_uncertain = 1'b0;
      end
      resend_mode = 1'b0;
    end

    if (number != ((command_base + command_next) & 127))
      fail($sformatf("%s carries sequence %0d, expected %0d", command_name(kind), number,
                     (command_base + command_next) & 127));
    if (kind == CMD_RESET)
      fail($sformatf("unexpected %s command %h", command_name(kind), d));

    // match the oldest written command, or one from a replay
    c = null;
    if (expected_q.size() != 0 && command_matches(expected_q[0], d)) begin
      c = expected_q[0];
      expected_q.delete(0);
    end else begin
      foreach (floating_q[i])
        if (command_matches(floating_q[i], d)) begin
          c = floating_q[i];
          floating_q.delete(i);
          if (generated_possible > 0)
            generated_possible--;
          break;
        end
    end
    if (c == null) begin
      if (failed)
        return;
      if (expected_q.size() != 0)
        fail($sformatf("command %h does not match the expected %s for block %h node %0d tid %h",
                       d, command_name(expected_q[0].kind), expected_q[0].block, expected_q[0].source, expected_q[0].tid));
      fail($sformatf("unexpected %s command %h", command_name(kind), d));
      return;
    end
    if (c.entry_optional) begin
      c.has_entry = d[17];
      c.action.handoff_open = 1'b0;
      if (c.has_entry)
        hand_to_firmware(c.action);
    end
    check_command_fields(c, d);
    if (kind == CMD_PARITY) begin
      last_parity_command = d;
      parity_commands_seen++;
    end

    // bind the entry
    if (c.has_entry) begin
      Action other;
      if (entry >= pat_depth)
        fail($sformatf("%s names entry %0d of %0d", command_name(kind), entry, pat_depth));
      other = action_by_entry(entry);

      // a finished eviction whose end was not seen has given up its entry
      if (other != null && other != c.action && other.kind == ACT_EVICT && !other.waiting())
        retire(other, cycle);
      else if (other != null && other != c.action)
        fail($sformatf("%s for block %h names entry %0d, held by block %h", command_name(kind), c.block, entry, other.block));
      if (c.action.entry >= 0 && c.action.entry != entry)
        fail($sformatf("%s for block %h names entry %0d, the action holds %0d", command_name(kind), c.block, entry, c.action.entry));
      c.action.entry = entry;
      c.action.command_index = command_next;
    end
    command_history[command_next] = d;
    if (c.has_entry)
      command_action[command_next] = c.action;
    if (take)
      firmware_take(d, command_next);
    command_next++;
  endtask

  // ------------------------------------------------------------------
  // Firmware agent
  // ------------------------------------------------------------------

  function automatic void send_reply(logic [127:0] word, longint not_before, bit lazy = 1'b0);
    reply_q.push_back(word);
    reply_not_before.push_back(not_before);
    reply_lazy.push_back(lazy);
  endfunction

  function automatic int sequence_of(int index);
    return (command_base + index) & 127;
  endfunction

  function automatic void hold_set(int set);
    hold_count[set]++;
  endfunction

  // build an EVICT of a block and record it as pending
  function automatic logic [127:0] eviction_reply(logic [41:0] block, bit lazy);
    logic [127:0] word;
    pending_t p;
    word = make_reply(RPL_EVICT, 1'b0, 0, 0);
    word[59:18] = block;
    p.set = set_index(block);
    p.kind = RPL_EVICT;
    p.action = null;
    p.expire = -1;
    p.block = block;
    p.lazy = lazy;
    p.sent = 1'b0;
    fw_pending.push_back(p);
    return word;
  endfunction

  // start an eviction of a block, holding its set first
  // hand over an EVICT now; the caller has held the set and waited for the block to be quiet
  function automatic void send_eviction(logic [41:0] block, bit lazy);
    send_reply(eviction_reply(block, lazy), cycle, lazy);
  endfunction

  localparam int WORK_EVICT = 15;

  // a firmware-started eviction goes through the firmware's own work queue
  function automatic void firmware_evict(logic [41:0] block, bit lazy);
    work_t w;
    if (lazy) begin
      send_eviction(block, 1'b1);
      return;
    end
    w.command = '0;
    w.command[3:0] = 4'(WORK_EVICT);
    w.command[59:18] = block;
    w.index = -1;
    w.ready = cycle;
    w.stage = 0;
    work_q.push_back(w);
  endfunction

  // build a DIR_WRITE, holding its set until it has passed X3
  function automatic logic [127:0] dir_write_reply(int set, int way, logic [28:0] tag, int state, logic [31:0] sharers,
                                                   bit plant_parity_error = 1'b0);
    logic [127:0] word;
    pending_t p;
    word = make_reply(RPL_DIR_WRITE, 1'b0, 0, 0);
    word[22:21] = 2'(set & 3);
    word[30:23] = 8'(set >> 2);
    word[61:60] = 2'(way);
    word[90:62] = tag;
    word[92:91] = 2'(state);
    word[124:93] = sharers;
    word[125] = plant_parity_error;
    word[126] = plant_parity_error & ~(^word[124:62]);
    p.set = set;
    p.kind = RPL_DIR_WRITE;
    p.action = null;
    p.expire = -1;
    p.block = block_from(tag, set >> 2, set & 3);
    p.lazy = 1'b0;
    p.sent = 1'b0;
    hold_set(set);
    fw_pending.push_back(p);
    return word;
  endfunction

  function automatic void firmware_dir_write(int set, int way, logic [28:0] tag, int state, logic [31:0] sharers,
                                            bit plant_parity_error = 1'b0);
    send_reply(dir_write_reply(set, way, tag, state, sharers, plant_parity_error), cycle + 10);
  endfunction

  function automatic bit block_quiet(logic [41:0] block);
    return live_action(block) == null;
  endfunction

  // answer the PARITY command of a handed action out of turn, without its acknowledgment, because an
  // earlier SET_FULL or eviction may wait for that action's block
  function automatic void answer_handed(Action a);
    logic [127:0] word;
    if (a == null || !a.handed || a.final_known)
      return;
    foreach (work_q[i])
      if (int'(work_q[i].command[3:0]) == CMD_PARITY && work_q[i].command[17] && work_q[i].stage == 0 &&
          int'(work_q[i].command[16:11]) == a.entry) begin
        word = make_reply(RPL_DONE, 1'b0, 0, a.entry);
        word[87:81] = 7'(sequence_of(work_q[i].index));
        send_reply(word, cycle);
        work_q[i].stage = 2;
        return;
      end
  endfunction

  // an action that only a firmware answer can finish, other than one handed over by a parity writeback
  function automatic bit waits_for_firmware(Action a);
    return a != null && !a.final_known && !a.handed && (a.kind == ACT_SET_FULL || a.kind == ACT_FIRMWARE);
  endfunction

  // build the REPLAY that answers a SET_FULL command, holding the set until it has passed X3
  function automatic logic [127:0] set_full_replay(work_t w, logic [41:0] victim);
    logic [127:0] word;
    pending_t p;
    word = make_reply(RPL_REPLAY, 1'b1, sequence_of(w.index), int'(w.command[16:11]));
    word[87:81] = 7'(sequence_of(w.index));
    p.set = set_index(victim);
    p.kind = RPL_REPLAY;
    p.action = null;
    p.expire = -1;
    p.block = w.command[59:18];
    p.lazy = 1'b0;
    p.sent = 1'b0;
    hold_set(p.set);
    fw_pending.push_back(p);
    return word;
  endfunction

  function automatic void replay_set_full(work_t w, logic [41:0] victim);
    send_reply(set_full_replay(w, victim), cycle + replay_delay);
  endfunction

  // advance the firmware's current command
  task automatic firmware_step();
    int kind;
    int entry;
    logic [127:0] word;
    if (fw_pause)
      return;
    if (!work_active) begin
      if (work_q.size() == 0)
        return;
      work = work_q.pop_front();
      work_active = 1'b1;
    end
    if (cycle < work.ready)
      return;
    kind = int'(work.command[3:0]);
    entry = int'(work.command[16:11]);
    case (kind)
      CMD_RESET: begin
        for (int i = 0; i < stale_replies_on_reset; i++) begin
          word = make_reply(RPL_DONE, 1'b0, 0, (i * 7 + 3) % pat_depth);
          word[65:62] = 4'(MSG_FW_DONE);
          word[80:66] = 15'h5A5A;
          word[87:81] = 7'(i + 40);
          send_reply(word, cycle);
          expect_dropped_min++;
          expect_dropped_max++;
        end
        send_reply(make_reply(RPL_SYNC, 1'b1, sequence_of(work.index), 0), cycle);
        work_active = 1'b0;
      end
      CMD_SET_FULL, WORK_EVICT: begin
        logic [41:0] victim;
        if (kind == WORK_EVICT)
          victim = work.command[59:18];
        else
          victim = block_from({work.command[117:114], work.command[113:89]},
                              set_of(work.command[59:18]), bank_of(work.command[59:18]));

        // hold the set so that no ring request meets the eviction in the pipeline
        if (work.stage == 0) begin
          hold_set(set_index(victim));
          work.stage = 1;
          work.ready = cycle + 10;
          return;
        end
        if (!block_quiet(victim)) begin
          answer_handed(live_action(victim));

          // give up an eviction whose block waits for this firmware's own answers
          if (kind == WORK_EVICT && cycle > work.ready + 300) begin
            if (hold_count[set_index(victim)] > 0)
              hold_count[set_index(victim)]--;
            work_active = 1'b0;
          end

          // Replay without the eviction when the victim has been written back and missed again, so that its
          // own action waits for a command queued behind this one. The slice would end the eviction without
          // effect, and waiting for the victim would deadlock the firmware.
          if (kind == CMD_SET_FULL && waits_for_firmware(live_action(victim))) begin
            if (hold_count[set_index(victim)] > 0)
              hold_count[set_index(victim)]--;
            replay_set_full(work, victim);
            work_active = 1'b0;
          end
          return;
        end
        send_eviction(victim, 1'b0);
        if (kind == CMD_SET_FULL)
          replay_set_full(work, victim);
        work_active = 1'b0;
      end
      default: begin
        if (work.stage == 2) begin
          send_reply(make_reply(RPL_ACK, 1'b1, sequence_of(work.index), 0), cycle);
          work_active = 1'b0;
          return;
        end
        if (work.command[17]) begin
          int grant;
          grant = MSG_FW_DONE;
          if (kind == CMD_REQUEST && int'(work.command[65:60]) == OP_READ_SHARED &&
              $urandom_range(99) < fw_grant_percent)
            grant = MSG_GRANT_S;
          if (kind == CMD_PARITY)
            grant = 0;
          word = make_reply(RPL_DONE, !fw_done_without_ack, sequence_of(work.index), entry);
          word[65:62] = 4'(grant);
          word[80:66] = 15'($urandom);
          word[87:81] = 7'(sequence_of(work.index));
          send_reply(word, cycle);
          if (fw_done_without_ack)
            send_reply(make_reply(RPL_ACK, 1'b1, sequence_of(work.index), 0), cycle + 200);
        end else
          send_reply(make_reply(RPL_ACK, 1'b1, sequence_of(work.index), 0), cycle);
        work_active = 1'b0;
      end
    endcase
  endtask

  // apply a reply that firmware has handed over, in reply order; crossing is its edge E
  task automatic apply_reply(logic [127:0] d, longint at, longint crossing, bit lazy, bit after_reset);
    int kind;
    bit stale_sync;
    longint previous_reply_edge;
    kind = int'(d[3:0]);

    // a SYNC handed over before firmware took the RESET of the latest core reset answers an earlier RESET
    stale_sync = kind == RPL_SYNC && !after_reset;
    replies_applied++;
    previous_reply_edge = last_reply_edge;
    last_reply_edge = at;
    if (trace)
      note($sformatf("reply handed to the slice: %h", d));
    if (d[11]) begin
      int value;
      int index;
      value = int'(d[10:4]);
      index = -1;
      for (int i = command_next - 1; i >= 0 && i >= command_next - 128; i--)
        if (sequence_of(i) == value) begin
          index = i + 1;
          break;
        end
      if (index > ack_sent_count && (core_synced || (kind == RPL_SYNC && !stale_sync)))
        ack_sent_count = index;
      ack_send_cycle.push_back(at);
      ack_send_value.push_back(ack_sent_count);
    end
    if (stale_sync) begin
      note("SYNC handed over before firmware took RESET must be dropped");
      expect_dropped_max++;
      return;
    end
    if (kind == RPL_SYNC) begin
      core_synced = 1'b1;
      fw_pending.delete();
      for (int i = 0; i < 1024; i++)
        hold_count[i] = 0;
      return;
    end
    if (!core_synced) begin
      expect_dropped_max++;
      return;
    end
    case (kind)
      RPL_DONE: begin
        Action a;
        int seq;
        a = action_by_entry(int'(d[17:12]));
        seq = int'(d[87:81]);
        if (a == null || a.final_known || !(a.kind == ACT_FIRMWARE || (a.kind == ACT_EVICT && a.handed)) ||
            sequence_of(a.command_index) != seq) begin
          if (trace)
            note($sformatf("DONE for entry %0d command %0d must be dropped", d[17:12], seq));
          expect_dropped_min++;
          expect_dropped_max++;
          return;
        end
        if (a.kind == ACT_EVICT) begin
          a.final_known = 1'b1;
          a.last_event_edge = at;
          return;
        end
        if (a.handed && d[65:62] == 0) begin
          a.final_type = a.handed_final;
          a.final_known = 1'b1;
          a.last_event_edge = at;
          a.flag_expect = 1;
          return;
        end
        a.final_type = int'(d[65:62]);
        a.final_known = 1'b1;
        a.statuses.push_back(int'(d[80:66]));
        a.last_event_edge = at;
        a.flag_expect = 2;
      end
      RPL_REPLAY: begin
        Action a;
        a = action_by_entry(int'(d[17:12]));
        if (a == null || a.kind != ACT_SET_FULL) begin
          expect_dropped_min++;
          expect_dropped_max++;
          return;
        end
        if (lazy) begin
          deferred_replay_open = 1'b1;
          deferred_replay_action = a;
          deferred_replay_edge = at;
          replay_found_full = 1'b0;
          return;
        end
        a.request = null;
        coherent_read(a, at);
        if (a.kind == ACT_SET_FULL)
          generated_possible++;
        foreach (fw_pending[i])
          if (fw_pending[i].kind == RPL_REPLAY && fw_pending[i].action == null &&
              fw_pending[i].block == a.block) begin
            fw_pending[i].sent = 1'b1;
            fw_pending[i].action = a;
            fw_pending[i].expire = at + 64;
            break;
          end
      end
      RPL_EVICT: begin
        logic [41:0] block;
        int index;
        Action a;
        block = d[59:18];
        foreach (fw_pending[i])
          if (fw_pending[i].kind == RPL_EVICT && !fw_pending[i].sent && fw_pending[i].block == block) begin
            fw_pending[i].sent = 1'b1;
            break;
          end
        if (lazy) begin
          lazy_block = block;
          lazy_pending = 1'b1;
          return;
        end
        index = directory_find(block);
        a = null;
        if (index >= 0 && way_sharers[index] != 0) begin
          a = new();
          a.kind = ACT_EVICT;
          a.block = block;
          a.final_known = 1'b1;
          a.alloc_edge = at;
          a.last_event_edge = at;
          if (way_state[index] == ST_S) begin
            for (int k = 0; k < 32; k++)
              if (way_sharers[index][k])
                add_snoop(a, MSG_INVALIDATE, k);
          end else begin
            a.wait_from = lowest_node(way_sharers[index]);
            add_snoop(a, MSG_SNOOP_INV, a.wait_from);
          end
          live.push_back(a);
        end
        if (index >= 0 && way_sharers[index] == 0 && !directory_parity_bad(block))
          empty_eviction(block, at, crossing, previous_reply_edge);
        if (index >= 0) begin
          install(index, block, ST_I, '0, at);
          note_update(bank_of(block), at);
        end
        foreach (fw_pending[i])
          if (fw_pending[i].kind == RPL_EVICT && fw_pending[i].expire < 0 && fw_pending[i].block == block) begin
            fw_pending[i].action = a;
            fw_pending[i].expire = at + 64;
            break;
          end
      end
      RPL_DIR_WRITE: begin
        int set;
        int index;
        set = int'(d[22:21]) | (int'(d[30:23]) << 2);
        index = set * 4 + int'(d[61:60]);
        install(index, block_from(d[90:62], set >> 2, set & 3), int'(d[92:91]), d[124:93], at);
        way_parity_bad[index] = d[125] && d[126] != ^d[124:62];
        note_update(set & 3, at);
        foreach (fw_pending[i])
          if (fw_pending[i].kind == RPL_DIR_WRITE && fw_pending[i].expire < 0 && fw_pending[i].set == set) begin
            fw_pending[i].sent = 1'b1;
            fw_pending[i].expire = at + 64;
            break;
          end
      end
      default: ;
    endcase
  endtask

  // release holds whose action has passed X3
  function automatic void release_holds();
    for (int i = fw_pending.size() - 1; i >= 0; i--) begin
      bit done;
      pending_t p;
      p = fw_pending[i];
      done = 1'b0;
      if (p.kind == RPL_EVICT && p.lazy) begin
        if (lazy_pending && p.expire < 0)
          fw_pending[i].expire = cycle + 400;
        if (lazy_pending && p.expire >= 0 && cycle > p.expire && live_action(p.block) == null)
          lazy_pending = 1'b0;
        done = !lazy_pending && p.expire >= 0;
      end
      else if (p.kind == RPL_EVICT && p.action != null)
        done = p.action.entry >= 0 || p.action.retired;
      else if (p.kind == RPL_REPLAY && p.action != null)
        done = p.action.retired || p.action.entry >= 0 && p.action.kind == ACT_SET_FULL &&
               p.action.command_index >= 0 && !p.action.final_known && p.action.request == null &&
               floating_q.size() == 0;
      if (p.expire >= 0 && cycle > p.expire && p.action == null)
        done = 1'b1;
      if (!done && p.action != null && p.expire >= 0 && cycle > p.expire + 600)
        fail($sformatf("%s of block %h handed to the slice at %0d had no visible effect after 600 cycles",
                       p.kind == RPL_EVICT ? "EVICT" : "REPLAY", p.block, p.expire - 64));
      if (done) begin
        if (!p.lazy && hold_count[p.set] > 0)
          hold_count[p.set]--;
        fw_pending.delete(i);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Update queue upper bound
  // ------------------------------------------------------------------

  function automatic void advance_update_bound();
    while (ub_edge < cycle - 2) begin
      ub_edge++;
      for (int b = 0; b < 4; b++) begin
        int slot;
        slot = int'(ub_edge & 255);
        if (ub_occupancy[b] > 0 && !ub_lookup[b][slot])
          ub_occupancy[b]--;
        ub_occupancy[b] += ub_update[b][slot];
        ub_update[b][slot] = 0;
        ub_lookup[b][slot] = 1'b0;
        ub_history[b][slot] = ub_occupancy[b];
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Per-stamp work on clk
  // ------------------------------------------------------------------

  logic rs_retry_last;
  logic [4:0] rs_src_last;
  logic [15:0] rs_tid_last;
  logic [127:0] sn_data_last;
  bit outputs_known = 1'b0;
  longint ready_low_since = -1;
  longint ready_cause_seen = 0;
  longint sa_low_check_until = -1;

  always @(posedge clk) if (!failed) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));

    // reset windows of the ports
    if (core_in_reset && cycle > core_assert_cycle + 5) begin
      if (rq_ready !== 1'b0 || sa_ready !== 1'b0)
        fail("rq_ready or sa_ready high while rst_n is applied");
      if (rs_valid !== 1'b0 || sn_valid !== 1'b0)
        fail("rs_valid or sn_valid high while rst_n is applied");
    end
    if (!core_in_reset && core_clearing) begin
      if (rq_ready === 1'b1) begin
        if (cycle < core_release_cycle + 256)
          fail($sformatf("rq_ready rose %0d cycles after rst_n was released, before the 256-cycle directory clear",
                         cycle - core_release_cycle));
        core_clearing = 1'b0;
        core_ready_seen = 1'b1;
        core_ready_edge = cycle;
        flush_held = 1'b0;
        outputs_known = 1'b0;
      end else if (sa_ready !== 1'b0 && cycle > core_release_cycle + 1 && !(flush_held && cycle > core_release_cycle + 256))
        fail("sa_ready high during the directory clear");
      if (cycle > core_release_cycle + 2000)
        fail("rq_ready did not rise within 2000 cycles of rst_n release");
    end

    // unknown and stable outputs
    if (!core_in_reset && !core_clearing) begin
      if ($isunknown({rq_ready, rs_valid, sn_valid, sa_ready}))
        fail("unknown control output on clk after reset");
      if (outputs_known) begin
        if (!rs_valid && (rs_retry !== rs_retry_last || rs_src !== rs_src_last || rs_tid !== rs_tid_last))
          fail("rs_retry, rs_src or rs_tid changed while rs_valid is low");
        if (!sn_valid && sn_data !== sn_data_last)
          fail("sn_data changed while sn_valid is low");
      end
      outputs_known = 1'b1;
    end
    rs_retry_last = rs_retry;
    rs_src_last = rs_src;
    rs_tid_last = rs_tid;
    sn_data_last = sn_data;

    // sample the request beat
    if (rq_valid && !core_in_reset && rq_current != null) begin
      slot_request[cycle] = rq_current;
      slot_optional[cycle] = 1'b0;
      rq_current.sampled = cycle;
      if (rq_current.measured) begin
        if (measured_first < 0)
          measured_first = cycle;
        measured_last = cycle;
      end

      // Beats up to 256 edges after rst_n rises come before the clear ends, and the edges just after
      // may fall on either side of it.
      slot_silent[cycle] = core_clearing && cycle <= core_release_cycle + 256;
      if (core_clearing && !slot_silent[cycle] && cycle <= core_release_cycle + 270)
        slot_optional[cycle] = 1'b1;
      edge_writeback[cycle] = rq_current.opcode == OP_WRITEBACK && !slot_silent[cycle] ? 1 : 0;
      if (trace)
        note($sformatf("sampled node %0d tid %h op %0d block %h, rq_ready now %0d copies %0d %0d",
                       rq_current.node, rq_current.tid, rq_current.opcode, rq_current.block, rq_ready,
                       rq_ready_copy1, rq_ready_copy2));
      ub_lookup[bank_of(rq_current.block)][(cycle + 1) & 255] = 1'b1;
      sampled_bank_history[bank_of(rq_current.block)][cycle & 255]++;
    end
    for (int b = 0; b < 4; b++)
      sampled_bank_history[b][(cycle + 1) & 255] = 0;

    // reply for the request sampled five edges ago
    check_reply();

    // messages: capture now, check two edges later
    if (!core_in_reset && !core_clearing && sn_valid) begin
      if (!sn_ready_history[0] && !sn_ready_history[1])
        fail("sn_valid high although sn_ready was low at the two edges before");
      message_data.push_back(sn_data);
      message_edge.push_back(cycle);
    end
    while (message_edge.size() != 0 && message_edge[0] <= cycle - 2) begin
      logic [127:0] m;
      longint e;
      m = message_data.pop_front();
      e = message_edge.pop_front();
      if (!core_in_reset)
        process_message(m, e);
    end

    // acknowledgment beat taken at this stamp
    if (sa_current && !core_in_reset) begin
      Action a;
      a = sa_item.action;
      acks_sent++;
      last_activity = cycle;
      if (a != null) begin
        a.acks_pending--;
        a.last_event_edge = cycle;
        if (sa_item.node == a.wait_from && sa_item.data) begin
          a.data_by_ack = 1'b1;
          a.data_ack_edge = cycle;
        end
      end
    end

    // firmware replies and commands handed across
    while (fr_event_data.size() != 0) begin
      logic [127:0] d;
      longint at;
      bit lazy;
      d = fr_event_data.pop_front();
      at = fr_event_cycle.pop_front();
      lazy = fr_event_lazy.pop_front();
      apply_reply(d, cycle, edge_later(fr_event_ps.pop_front() + fw_period_ps(), cycle, now_ps()), lazy,
                  fr_event_after_reset.pop_front());
    end
    while (command_rx_cycle.size() != 0 && command_rx_cycle[0] <= cycle - 3) begin
      logic [127:0] d;
      bit take;
      if (entry_message_in_flight(command_rx_data[0], command_rx_cycle[0]))
        break;
      d = command_rx_data.pop_front();
      void'(command_rx_cycle.pop_front());
      take = command_rx_work.pop_front();
      if (!core_in_reset)
        check_command(d, take);
    end
    while (ack_send_cycle.size() != 0 && ack_send_cycle[0] <= cycle - 60) begin
      void'(ack_send_cycle.pop_front());
      ack_sure_count = ack_send_value.pop_front();
    end
    if (!core_in_reset)
      firmware_step();
    release_holds();

    // Retire finished evictions and forget old retirements. A handed eviction ends at a DONE that
    // crosses the reply queue and sends nothing, so its end is only known to within 64 cycles.
    for (int i = live.size() - 1; i >= 0; i--) begin
      int settle;
      settle = live[i].handed ? 64 : 8;
      if (live[i].kind == ACT_EVICT && !live[i].waiting() && live[i].entry >= 0 && !live[i].handoff_open &&
          live[i].last_event_edge + settle < cycle)
        retire(live[i], live[i].last_event_edge + settle - 8);
    end
    while (recent_retired.size() != 0 && recent_retired[0].final_edge + 8 < cycle)
      void'(recent_retired.pop_front());

    advance_update_bound();

    // unexplained rq_ready low
    if (!core_in_reset && !core_clearing && core_ready_seen) begin
      int command_min;
      int command_max;
      bit cause;
      command_bounds(command_min, command_max);
      cause = firmware_window_open() || command_min < 10 || command_uncertain || !core_synced || head_action_waiting;
      for (int b = 0; b < 4; b++) begin
        int count;
        count = ub_occupancy[b] + 2;
        for (longint e = cycle - 6; e <= cycle; e++)
          count += sampled_bank_history[b][e & 255];
        if (count >= 5)
          cause = 1'b1;
      end
      if (cause)
        ready_cause_seen = cycle;
      if (trace && rq_ready !== 1'b1) begin
        int pat_min;
        int pat_max;
        pat_bounds(cycle, pat_min, pat_max);
        note($sformatf("rq_ready low: occupancy %0d %0d %0d %0d, command %0d..%0d, PAT free %0d..%0d, live %0d, cause %0d",
                       ub_occupancy[0], ub_occupancy[1], ub_occupancy[2], ub_occupancy[3],
                       command_min, command_max, pat_min, pat_max, live.size(), cause));
      end
      if (rq_ready === 1'b0 && check_ready_cause && cycle > ready_cause_seen + 4)
        fail("rq_ready low with no firmware action, command-queue or bank pressure to explain it");
      if (rq_ready === 1'b1 && command_max < 8 && !command_uncertain)
        ready_low_since = ready_low_since < 0 ? cycle : ready_low_since;
      else
        ready_low_since = -1;
      if (ready_low_since >= 0 && cycle > ready_low_since + 6)
        fail($sformatf("rq_ready high with at most %0d command-queue entries free", command_max));
    end

    // rq_ready stays low while fewer than 8 command slots can be free
    if (overrun_watch && !core_in_reset) begin
      if (rq_ready === 1'b1 && command_free_high() < 8)
        fail($sformatf("rq_ready high with at most %0d command entries free", command_free_high()));
      if (rq_ready === 1'b0 && command_free_high() == 0)
        full_ready_low++;
    end

    // traffic
    if (!core_in_reset)
      take_issued();
    if (gen_enable && !core_in_reset && ring_q.size() < 24)
      generate_random();

    // drive the next request beat from the registered copy of rq_ready
    rq_ready_copy2 = rq_ready_copy1;
    rq_ready_copy1 = rq_ready === 1'b1;
    begin
      bit allowed;
      Request next;
      allowed = ring_fast_start ? rq_ready_copy1 : rq_ready_copy2;
      next = null;
      if ((allowed || ring_overrun > 0) && !core_in_reset)
        for (int i = 0; i < ring_q.size(); i++) begin
          if (ring_q[i].due > cycle + 1)
            continue;
          if (!ring_eligible(ring_q[i]))
            continue;
          next = ring_q[i];
          ring_q.delete(i);
          break;
        end
      rq_current = next;
      if (next != null)
        next.past_credit = !allowed;

      // report beats past the credit
      if (next != null && !allowed) begin
        ring_overrun--;
        overrun_beats++;
        if (trace)
          note($sformatf("beat of node %0d tid %h sent past the ring stop's credit", next.node, next.tid));
      end
      if (next != null) begin
        rq_valid <= 1'b1;
        rq_data <= next.data;
      end else begin
        rq_valid <= 1'b0;
        rq_data <= {$urandom, $urandom, $urandom};
      end
    end

    // drive sn_ready
    sn_ready_history[1] = sn_ready_history[0];
    sn_ready_history[0] = sn_ready;
    if (sn_force_low)
      sn_ready <= 1'b0;
    else if (sn_low_percent > 0)
      sn_ready <= $urandom_range(99) >= sn_low_percent;
    else
      sn_ready <= 1'b1;

    // drive the next acknowledgment from the registered copy of sa_ready
    sa_ready_copy2 = sa_ready_copy1;
    sa_ready_copy1 = sa_ready === 1'b1;
    sa_current = 1'b0;
    if (sa_ready_copy2 && !core_in_reset)
      for (int i = 0; i < ack_q.size(); i++) begin
        if (ack_q[i].due > cycle || ack_hold[ack_q[i].node])
          continue;
        sa_item = ack_q[i];
        ack_q.delete(i);
        sa_current = 1'b1;
        break;
      end
    if (sa_current) begin
      sa_valid <= 1'b1;
      sa_data <= sa_item.word;
    end else begin
      sa_valid <= 1'b0;
      sa_data <= {$urandom, $urandom};
    end

    // hang watchdog
    if (work_pending() && cycle > last_activity + 4000)
      fail($sformatf("no reply, message, command or acknowledgment for 4000 cycles: ring %0d, live %0d, acks %0d, commands %0d, work %0d %0d, replies %0d, outstanding %0d",
                     ring_q.size(), live.size(), ack_q.size(), expected_q.size(), work_q.size(), work_active,
                     reply_q.size(), outstanding.size()));
  end

  function automatic bit ring_eligible(Request r);
    Action a;
    if (hold_count[set_index(r.block)] == 0)
      return 1'b1;
    if (r.opcode != OP_WRITEBACK)
      return 1'b0;
    a = live_action(r.block);
    if (a == null || (a.kind == ACT_EVICT && a.entry < 0))
      return 1'b0;
    return a.wait_from == r.node && !a.data_by_ack && !a.data_by_writeback;
  endfunction

  function automatic bit work_pending();
    return ring_q.size() != 0 || live.size() != 0 || ack_q.size() != 0 || expected_q.size() != 0 ||
           work_q.size() != 0 || work_active || reply_q.size() != 0 || outstanding.size() != 0;
  endfunction

  // ------------------------------------------------------------------
  // Firmware ports on fw_clk
  // ------------------------------------------------------------------

  logic [127:0] fc_data_last;
  bit fc_pending_last = 1'b0;
  bit command_probe = 1'b0;
  logic [127:0] probe_commands[$];
  bit fc_known = 1'b0;
  logic [127:0] fr_current;

  bit reset_taken_before;

  always @(posedge fw_clk) if (!failed) begin
    fw_cycle = fw_cycle + 1;

    // a reply at the same edge as the RESET take still comes before it
    reset_taken_before = reset_command_taken;

    // port checks while firmware logic is in reset
    if (fw_in_reset && fw_cycle > fw_assert_cycle + 5) begin
      if (fr_ready !== 1'b0 || fc_valid !== 1'b0)
        fail("fr_ready or fc_valid high while fw_rst_n is applied");
      fc_known = 1'b0;
      fc_pending_last = 1'b0;
    end

    // command beat and its handshake rules
    if (!fw_in_reset && fw_cycle > fw_release_cycle + 3) begin
      if ($isunknown({fc_valid, fr_ready}))
        fail("unknown control output on fw_clk after reset");
      if (fc_known) begin
        if (fc_pending_last && (fc_valid !== 1'b1 || fc_data !== fc_data_last))
          fail("fc_valid or fc_data changed before fc_ready was high");
        if (!fc_valid && fc_data !== fc_data_last)
          fail("fc_data changed while fc_valid is low");
      end
      fc_known = 1'b1;
      if (fc_valid && fc_ready) begin
        if (int'(fc_data[3:0]) == CMD_RESET) begin
          check_reset_command(fc_data);
          if (reset_offered_stale)
            reset_offered_stale = 1'b0;
          else
            reset_command_taken = 1'b1;
        end
        if (command_probe)
          probe_commands.push_back(fc_data);
        command_rx_data.push_back(fc_data);
        command_rx_cycle.push_back(cycle);
        command_rx_work.push_back(1'b1);
      end
      fc_pending_last = fc_valid && !fc_ready;
    end
    fc_data_last = fc_data;

    // reply beat taken
    if (fr_busy && fr_ready && !fw_in_reset) begin
      fr_event_data.push_back(fr_current);
      fr_event_cycle.push_back(cycle);
      fr_event_ps.push_back(now_ps());
      fr_event_lazy.push_back(fr_busy_lazy);
      fr_event_after_reset.push_back(reset_taken_before);
      last_fw_send = cycle;
      if (reply_transfer_watch)
        reply_transfer_ps.push_back(now_ps());
      fr_busy = 1'b0;
    end
    if (fw_in_reset)
      fr_busy = 1'b0;
    if (!fr_busy && !fw_in_reset && reply_q.size() != 0 && reply_not_before[0] <= cycle) begin
      fr_current = reply_q.pop_front();
      void'(reply_not_before.pop_front());
      fr_busy_lazy = reply_lazy.pop_front();
      fr_busy = 1'b1;
    end
    fr_valid <= fr_busy;
    fr_data <= fr_busy ? fr_current : {$urandom, $urandom, $urandom, $urandom};

    if (fc_force_low)
      fc_ready <= 1'b0;
    else
      fc_ready <= $urandom_range(99) < fc_ready_percent;
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  int apb_accesses = 0;

  // one access for the APB master process
  localparam int APB_RAW = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_READ = 2;
  localparam int APB_CHECK = 3;

  typedef struct {
    int kind;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [3:0] strobe;
    logic [31:0] rdata;
    bit error;
    bit aborted;
  } apb_t;
  apb_t apb_request;
  int apb_issued = 0;
  int apb_done = 0;

  // drive every access from one process, so each test call stays small
  initial begin
    forever begin
      int waited;
      wait (apb_issued != apb_done);
      apb_request.aborted = 1'b0;
      @(posedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request.write;
      apb_paddr <= apb_request.address;
      apb_pwdata <= apb_request.wdata;
      apb_pstrb <= apb_request.write ? apb_request.strobe : 4'b0;
      @(posedge pclk);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_request.aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited > 300)
          fail($sformatf("APB access to %h never completed", apb_request.address));
      end
      apb_request.rdata = apb_prdata;
      apb_request.error = apb_pslverr;
      if (!apb_request.aborted && $isunknown({apb_pslverr, apb_request.write ? 32'b0 : apb_prdata}))
        fail($sformatf("unknown APB response for %h", apb_request.address));
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'($urandom);
      apb_paddr <= 12'($urandom);
      apb_pwdata <= $urandom;
      apb_accesses++;
      finish_apb();
      apb_done++;
    end
  end

  // check the outcome of a finished access
  function automatic void finish_apb();
    if (apb_request.kind == APB_RAW)
      return;
    if (apb_request.error)
      fail($sformatf("APB %s of %h ended with pslverr", apb_request.write ? "write" : "read", apb_request.address));
    if (apb_request.kind == APB_WRITE)
      shadow_write(apb_request.address, apb_request.wdata, apb_request.strobe);
    if (apb_request.kind == APB_CHECK && apb_request.rdata !== register_expected(apb_request.address))
      fail($sformatf("register %h reads %h, expected %h", apb_request.address, apb_request.rdata,
                     register_expected(apb_request.address)));
  endfunction

  task automatic apb_call(int kind, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe);
    apb_request.kind = kind;
    apb_request.write = kind == APB_WRITE || (kind == APB_RAW && strobe != 0);
    apb_request.address = address;
    apb_request.wdata = wdata;
    apb_request.strobe = strobe;
    apb_issued++;
    wait (apb_done == apb_issued);
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    apb_call(APB_RAW, address, wdata, write ? (strobe == 0 ? 4'hF : strobe) : 4'b0);
    rdata = apb_request.rdata;
    error = apb_request.error;
    aborted = apb_request.aborted;
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int index;
    int field;
    logic [31:0] bytes;
    if (address < 12'h100 || address >= 12'h300)
      return;
    index = int'(address - 12'h100) / 32;
    field = (int'(address - 12'h100) % 32) / 4;
    if (field > 4 || address[1:0] != 0)
      return;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    window_shadow[index][field] = ((window_shadow[index][field] & ~bytes) | (data & bytes)) &
                                   WINDOW_FIELD_MASK[field];
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    apb_call(APB_WRITE, address, data, strobe);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_call(APB_READ, address, 32'($urandom), 4'b0);
    data = apb_request.rdata;
  endtask

  function automatic logic [31:0] register_expected(logic [11:0] address);
    int index;
    int field;
    if (address == REG_ID)
      return ID_VALUE;
    if (address >= 12'h100 && address < 12'h300 && address[1:0] == 0) begin
      index = int'(address - 12'h100) / 32;
      field = (int'(address - 12'h100) % 32) / 4;
      if (field <= 4)
        return window_shadow[index][field];
    end
    return 32'b0;
  endfunction

  task automatic apb_check(logic [11:0] address);
    apb_call(APB_CHECK, address, 32'($urandom), 4'b0);
  endtask

  // program one window from region bits 47:44 of the address
  task automatic program_window(int index, logic [41:0] base, logic [41:0] mask, int window_class,
                                bit enable = 1'b1);
    apb_write(window_register(index, 0), base[31:0]);
    apb_write(window_register(index, 1), {22'b0, base[41:32]});
    apb_write(window_register(index, 2), mask[31:0]);
    apb_write(window_register(index, 3), {22'b0, mask[41:32]});
    apb_write(window_register(index, 4), {enable, 29'b0, 2'(window_class)});
  endtask

  localparam logic [41:0] REGION_MASK = {4'hF, 38'b0};

  function automatic logic [41:0] region_base(int region);
    return {4'(region), 38'b0};
  endfunction

  // regions 0 local, 1 remote, 2 I/O, 3 firmware-only; others match no window
  task automatic program_standard_windows();
    for (int region = 0; region < 4; region++) begin
      apb_write(window_register(region, 1), {22'b0, region_base(region)[41:32]});
      apb_write(window_register(region, 3), {22'b0, REGION_MASK[41:32]});
      apb_write(window_register(region, 4), {1'b1, 29'b0, 2'(region)});
    end
  endtask

  // ------------------------------------------------------------------
  // Reset sequences
  // ------------------------------------------------------------------

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    core_clearing = 1'b1;
    core_release_cycle = -1;
    outputs_known = 1'b0;
    model_core_reset();

    // with the firmware side in reset the queue flush stays open
    flush_held = fw_in_reset;
    reset_offered_stale = fc_valid === 1'b1 && int'(fc_data[3:0]) == CMD_RESET;
    note("rst_n asserted");
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    note("rst_n released");
    wait_bridge();
  endtask

  task automatic firmware_reset_assert();
    fw_rst_n = 1'b0;
    fw_in_reset = 1'b1;
    fw_assert_cycle = fw_cycle;
    reply_q.delete();
    reply_not_before.delete();
    reply_lazy.delete();
    work_q.delete();
    if (work_active && work.stage == 1) begin
      int set;
      if (int'(work.command[3:0]) == WORK_EVICT)
        set = set_index(work.command[59:18]);
      else
        set = set_index(block_from({work.command[117:114], work.command[113:89]}, set_of(work.command[59:18]),
                                   bank_of(work.command[59:18])));
      if (hold_count[set] > 0)
        hold_count[set]--;
    end
    work_active = 1'b0;
    for (int i = fw_pending.size() - 1; i >= 0; i--)
      if (!fw_pending[i].sent) begin
        if (!fw_pending[i].lazy && hold_count[fw_pending[i].set] > 0)
          hold_count[fw_pending[i].set]--;
        fw_pending.delete(i);
      end
    foreach (command_rx_work[i])
      command_rx_work[i] = 1'b0;
    resend_mode = 1'b1;
    resend_low = ack_sure_count > 0 ? ack_sure_count : 0;
    resend_expect = -1;
    command_uncertain = 1'b1;
    note("fw_rst_n asserted");
  endtask

  task automatic firmware_reset_release();
    fw_rst_n = 1'b1;
    fw_in_reset = 1'b0;
    fw_release_cycle = fw_cycle;
    note("fw_rst_n released");
  endtask

  // wait until the core has cleared its directory and firmware is in sync
  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (!(core_ready_seen && !core_clearing && core_synced && !fw_expect_reset)) begin
      @(negedge clk);
      guard++;
      if (guard > 4000)
        fail("core did not become ready and in sync");
    end
  endtask

  // APB accesses may end with pslverr for up to three pclk cycles after rst_n rises
  task automatic wait_bridge();
    repeat (4) @(negedge pclk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // wait until every request, action, command and acknowledgment is finished
  task automatic wait_quiet(int limit = 20000);
    int guard;
    int calm;
    guard = 0;
    calm = 0;
    while (calm < 40) begin
      @(negedge clk);
      if (work_pending() || fw_pending.size() != 0 || floating_q.size() != 0 || command_rx_data.size() != 0 ||
          slot_request.size() != 0 || message_data.size() != 0 || fr_busy || sa_current)
        calm = 0;
      else
        calm++;
      guard++;
      if (guard > limit) begin
        fail("work did not finish");
      end
    end
  endtask

  // registers at rest: nothing in flight, every command acknowledged
  task automatic check_status_idle();
    logic [31:0] status;
    wait_cycles(100);
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || int'(status[6:1]) != pat_depth || int'(status[14:8]) != 64 || status[16] !== 1'b1)
      fail($sformatf("STATUS %h at rest, expected clear done, %0d free PAT entries, 64 free command entries, in sync",
                     status, pat_depth));
    check_error_registers();
    note($sformatf("at rest: STATUS %h, parity %0d, no window %0d..%0d", status, expect_parity_count,
                   expect_no_window_min, expect_no_window_max));
  endtask

  // counters and ERROR_STATUS against the errors made so far
  task automatic check_error_registers();
    logic [31:0] value;
    apb_read(REG_REQUEST_PARITY_COUNT, value);
    if (int'(value) != expect_parity_count)
      fail($sformatf("REQUEST_PARITY_COUNT %0d, expected %0d", value, expect_parity_count));
    apb_read(REG_DIRECTORY_PARITY_COUNT, value);
    if (int'(value) != expect_directory_parity_count)
      fail($sformatf("DIRECTORY_PARITY_COUNT %0d, expected %0d", value, expect_directory_parity_count));
    apb_read(REG_NO_WINDOW_COUNT, value);
    if (int'(value) < expect_no_window_min || int'(value) > expect_no_window_max)
      fail($sformatf("NO_WINDOW_COUNT %0d, expected %0d to %0d", value, expect_no_window_min, expect_no_window_max));
    apb_read(REG_DROPPED_REPLY_COUNT, value);
    if (int'(value) < expect_dropped_min || int'(value) > expect_dropped_max)
      fail($sformatf("DROPPED_REPLY_COUNT %0d, expected %0d to %0d", value, expect_dropped_min, expect_dropped_max));
    apb_read(REG_ERROR_STATUS, value);
    if (value[0] !== expect_error_parity || value[1] !== expect_error_directory_parity ||
        (expect_no_window_min > 0 && value[2] !== 1'b1) || (expect_no_window_max == 0 && value[2] !== 1'b0) ||
        (expect_dropped_min > 0 && value[3] !== 1'b1) || (expect_dropped_max == 0 && value[3] !== 1'b0) ||
        value[31:4] != 0)
      fail($sformatf("ERROR_STATUS %h does not match the errors made", value));
  endtask

  // bring every domain out of reset, program the standard windows and sync firmware
  task automatic start_up(bit standard_windows = 1'b1);
    logic [31:0] status;
    model_core_reset();
    directory_clear();
    rst_n = 1'b0;
    fw_rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    fw_in_reset = 1'b1;
    wait_cycles(12);
    presetn = 1'b1;
    fw_rst_n = 1'b1;
    fw_in_reset = 1'b0;
    fw_release_cycle = fw_cycle;
    core_reset_release();
    if (standard_windows)
      program_standard_windows();
    apb_read(REG_STATUS, status);
    pat_depth = int'(status[6:1]);
    note($sformatf("PAT depth %0d from STATUS %h", pat_depth, status));
    if (pat_depth < 24 || pat_depth > 48)
      fail($sformatf("STATUS reports %0d free PAT entries after reset, outside 24 to 48", pat_depth));
    apb_check(REG_ID);
    wait_core_ready();
    note("core ready and firmware in sync");
  endtask

  // ------------------------------------------------------------------
  // Random traffic
  // ------------------------------------------------------------------

  logic [41:0] pool[$];
  int parity_percent = 0;

  function automatic void generate_random();
    int pick;
    int node;
    logic [41:0] block;
    int region;
    int state;
    if ($urandom_range(99) >= gen_rate || pool.size() == 0)
      return;
    pick = $urandom_range(pool.size() - 1);
    block = pool[pick];
    node = $urandom_range(31);
    if (node_busy(node, block))
      return;
    region = int'(block[41:38]);
    state = node_state(node, block);
    if ($urandom_range(999) < parity_percent * 10) begin
      int opcode;
      int lane;
      opcode = $urandom_range(3) == 0 ? OP_WRITEBACK : OP_READ_SHARED;
      lane = $urandom_range(3);

      // send half of these writebacks from the node that holds the block in E or M, so that some free its way
      if (opcode == OP_WRITEBACK && $urandom_range(1) == 1)
        for (int k = 0; k < 32; k++)
          if (node_state(k, block) inside {ST_E, ST_M} && !node_busy(k, block))
            node = k;
      void'(issue_now(node, block, opcode, 2, 4'(1 << lane)));
      return;
    end
    case (region)
      2: void'(issue_now(node, block, $urandom_range(1) ? OP_READ_IO : OP_WRITE_IO));
      3: begin
        if (state != ST_I)
          void'(issue_now(node, block, OP_WRITEBACK));
        else
          void'(issue_now(node, block, $urandom_range(1) ? OP_READ_SHARED : OP_READ_EXCL));
      end
      0, 1: begin
        case (state)
          ST_I: void'(issue_now(node, block, $urandom_range(99) < 55 ? OP_READ_SHARED : OP_READ_EXCL));
          ST_S: begin
            if ($urandom_range(99) < 50)
              void'(issue_now(node, block, OP_UPGRADE));
            else if ($urandom_range(99) < 40)
              set_node_state(node, block, ST_I);
          end
          default: if ($urandom_range(99) < 70)
            void'(issue_now(node, block, OP_WRITEBACK));
        endcase
      end
      default: void'(issue_now(node, block, $urandom_range(1) ? OP_READ_SHARED : OP_UNKNOWN));
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Test helpers
  // ------------------------------------------------------------------

  int fresh_tag = 1;

  // a block that no test has used, in a given region, bank and set
  function automatic logic [41:0] fresh_block(int region, int bank, int set, int tag_low = -1);
    logic [24:0] tag;
    tag = {23'(fresh_tag), tag_low < 0 ? 2'(fresh_tag) : 2'(tag_low)};
    fresh_tag++;
    return {4'(region), tag, 8'(set), 2'(bank), 3'(home_slice)};
  endfunction

  task automatic wait_settled(Request r, int limit = 4000);
    int guard;
    guard = 0;
    while (!r.settled) begin
      @(negedge clk);
      guard++;
      if (guard > limit)
        fail($sformatf("request node %0d block %h op %0d did not finish", r.node, r.block, r.opcode));
    end
  endtask

  task automatic obtain(int node, logic [41:0] block, int opcode);
    Request r;
    r = issue(node, block, opcode);
    wait_settled(r);
  endtask

  task automatic wait_ring_empty(int limit = 4000);
    int guard;
    guard = 0;
    while (ring_q.size() != 0 || slot_request.size() != 0 || rq_current != null) begin
      @(negedge clk);
      guard++;
      if (guard > limit)
        fail("ring requests did not drain");
    end
  endtask

  task automatic wait_until(ref bit flag, input int limit, input string what);
    int guard;
    guard = 0;
    while (!flag) begin
      @(negedge clk);
      guard++;
      if (guard > limit)
        fail({"timed out waiting for ", what});
    end
  endtask

  task automatic wait_entry_bound(Action a, int limit = 2000);
    int guard;
    guard = 0;
    while (a.entry < 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit)
        fail($sformatf("no message for the action on %h", a.block));
    end
  endtask

  // run random traffic over the pool for a number of cycles
  task automatic run_random(int cycles, int rate);
    gen_rate = rate;
    gen_enable = 1'b1;
    for (int i = 0; i < cycles; i += 500) begin
      wait_cycles(cycles - i < 500 ? cycles - i : 500);
      note($sformatf("%0d replies, %0d messages, %0d commands, %0d acknowledgments so far",
                     replies_seen, messages_seen, commands_seen, acks_sent));
    end
    gen_enable = 1'b0;
  endtask

  // watch forward progress: some request accepted in every window of cycles
  task automatic wait_quiet_progress(int window, int limit);
    int last_replies;
    int last_accept;
    int guard;
    guard = 0;
    last_accept = measured_accepted;
    last_replies = 0;
    while (work_pending()) begin
      wait_cycles(window);
      guard += window;
      if (ring_q.size() != 0 && measured_accepted == last_accept)
        fail($sformatf("no request accepted in %0d cycles with %0d waiting", window, ring_q.size()));
      last_accept = measured_accepted;
      if (guard > limit)
        fail("traffic did not finish");
    end
    wait_quiet();
  endtask

  function automatic void pool_clear();
    pool.delete();
  endfunction

  function automatic void pool_add(logic [41:0] block);
    pool.push_back(block);
  endfunction

  function automatic void restore_knobs();
    sn_low_percent = 0;
    sn_force_low = 1'b0;
    fc_ready_percent = 100;
    fc_force_low = 1'b0;
    ack_delay_min = 1;
    ack_delay_max = 4;
    for (int k = 0; k < 32; k++)
      ack_hold[k] = 1'b0;
    fw_delay_min = 2;
    fw_delay_max = 12;
    fw_pause = 1'b0;
    fw_done_without_ack = 1'b0;
    gen_enable = 1'b0;
    parity_percent = 0;
    ring_fast_start = 1'b0;
    ring_overrun = 0;
  endfunction

  // ------------------------------------------------------------------
  // Workload: one request a cycle to distinct blocks in round-robin banks
  // ------------------------------------------------------------------

  task automatic test_workload();
    logic [41:0] shared_blocks[$];
    int shared_nodes[$];
    logic [41:0] owned_blocks[$];
    int owned_nodes[$];
    logic [41:0] io_blocks[$];
    int set_next[4];
    int count;
    longint window;
    Request r;
    phase = "workload";
    start_up();
    for (int b = 0; b < 4; b++)
      set_next[b] = 0;

    // warm up shared and owned blocks
    phase = "workload warm-up";
    for (int i = 0; i < 640; i++) begin
      logic [41:0] block;
      int bank;
      bank = i & 3;
      block = fresh_block(i & 1, bank, set_next[bank]);
      set_next[bank] = (set_next[bank] + 1) & 255;
      if (i % 2 == 0) begin
        void'(issue(i % 32, block, OP_READ_SHARED, 1 + i / 2));
        shared_blocks.push_back(block);
        shared_nodes.push_back(i % 32);
      end else begin
        void'(issue((i + 5) % 32, block, OP_READ_EXCL, 1 + i / 2));
        owned_blocks.push_back(block);
        owned_nodes.push_back((i + 5) % 32);
      end
    end
    wait_quiet();
    foreach (shared_blocks[i])
      void'(issue((shared_nodes[i] + 9) % 32, shared_blocks[i], OP_READ_SHARED, 1 + i / 2));
    wait_quiet();
    note($sformatf("%0d shared and %0d owned blocks ready", shared_blocks.size(), owned_blocks.size()));

    // Offer 1200 requests to distinct blocks in round-robin banks. One falls due every cycle, so the ring
    // stop offers one in every cycle that its credit allows.
    phase = "workload window";
    measured_offered = 0;
    measured_accepted = 0;
    measured_first = -1;
    measured_last = -1;
    count = 0;
    for (int i = 0; i < 1200; i++) begin
      int bank;
      int choice;
      int node;
      logic [41:0] block;
      bank = i & 3;
      choice = $urandom_range(99);
      node = $urandom_range(31);
      if (choice < 15 && shared_blocks.size() != 0) begin
        int k;
        k = 0;
        while (k < shared_blocks.size() && bank_of(shared_blocks[k]) != bank)
          k++;
        if (k < shared_blocks.size()) begin
          block = shared_blocks[k];
          shared_blocks.delete(k);
          while (node_state(node, block) != ST_I || node_busy(node, block))
            node = (node + 1) % 32;
          r = issue(node, block, OP_READ_SHARED, 4 + i);
          r.measured = 1'b1;
          continue;
        end
      end
      if (choice < 30 && owned_blocks.size() != 0) begin
        int k;
        k = 0;
        while (k < owned_blocks.size() && bank_of(owned_blocks[k]) != bank)
          k++;
        if (k < owned_blocks.size()) begin
          block = owned_blocks[k];
          node = owned_nodes[k];
          owned_blocks.delete(k);
          owned_nodes.delete(k);
          r = issue(node, block, OP_WRITEBACK, 4 + i);
          r.measured = 1'b1;
          continue;
        end
      end
      if (choice < 40)
        block = fresh_block(2, bank, $urandom_range(255));
      else
        block = fresh_block(i & 1, bank, set_next[bank]);
      set_next[bank] = (set_next[bank] + 1) & 255;
      if (choice < 40)
        r = issue(node, block, choice & 1 ? OP_READ_IO : OP_WRITE_IO, 4 + i);
      else
        r = issue(node, block, choice < 65 ? OP_READ_SHARED : OP_READ_EXCL, 4 + i);
      r.measured = 1'b1;
    end
    wait_cycles(2);
    wait_ring_empty();
    wait_quiet();

    // accepts per 1000 cycles, from the edge that samples the first request to the edge that samples the last
    window = measured_first < 0 ? 1 : measured_last - measured_first + 1;
    note($sformatf("window from edge %0d to edge %0d: %0d cycles, %0d requests accepted, %0d replies",
                   measured_first, measured_last, window, measured_accepted, measured_offered));
    $display("FIGURE spread_accepts_per_kcycle %0d", (longint'(measured_accepted) * 1000) / window);
    if (measured_offered < 1200)
      fail($sformatf("only %0d requests of the window were offered", measured_offered));

    // representative mixed traffic afterwards
    phase = "workload mixed";
    pool_clear();
    for (int i = 0; i < 96; i++)
      pool_add(fresh_block(i % 3 == 2 ? 1 : 0, i & 3, 200 + (i >> 2) % 40));
    for (int i = 0; i < 8; i++)
      pool_add(fresh_block(2, i & 3, 9));
    for (int i = 0; i < 4; i++)
      pool_add(fresh_block(3, i & 3, 11));
    ack_delay_max = 6;
    run_random(1500, 70);
    wait_quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Review findings DR-1 to DR-8
  // ------------------------------------------------------------------

  // fill a set's first ways with owned blocks
  task automatic fill_ways(int bank, int set, int ways, int first_node, ref logic [41:0] blocks[$]);
    for (int w = 0; w < ways; w++) begin
      logic [41:0] block;
      block = fresh_block(0, bank, set, w);
      obtain((first_node + w) % 32, block, OP_READ_EXCL);
      blocks.push_back(block);
    end
  endtask

  task automatic test_review();
    logic [41:0] blocks[$];
    start_up();

    // DR-1: two misses to one set, one to four cycles apart
    for (int gap = 1; gap <= 4; gap++) begin
      logic [41:0] a_block;
      logic [41:0] c_block;
      int set;
      phase = $sformatf("DR-1 gap %0d", gap);
      set = 5 + gap;
      blocks.delete();
      fill_ways(0, set, 3, 1, blocks);
      wait_cycles(80);
      a_block = fresh_block(0, 0, set, 3);
      c_block = fresh_block(0, 0, set, 3);
      void'(issue(4, a_block, OP_READ_EXCL, 4));
      void'(issue(5, c_block, OP_READ_SHARED, 4 + gap));
      wait_quiet();
      obtain(6, a_block, OP_READ_SHARED);
      wait_quiet();
    end

    // DR-2: an eviction reply while requests to its victim are in R2 and X3
    for (int variant = 0; variant < 2; variant++) begin
      logic [41:0] victim;
      phase = $sformatf("DR-2 %s stream", variant == 0 ? "READ_SHARED" : "READ_EXCL");
      victim = fresh_block(0, 1, 30 + variant);
      obtain(1, victim, OP_READ_SHARED);
      obtain(2, victim, OP_READ_SHARED);
      wait_cycles(20);
      firmware_evict(victim, 1'b1);
      for (int k = 0; k < 24; k++)
        void'(issue(3 + k, victim, variant == 0 ? OP_READ_SHARED : OP_READ_EXCL, 1 + k));
      wait_quiet();
    end

    // DR-3: a writeback one and two cycles behind a read of its block
    for (int gap = 1; gap <= 2; gap++)
      for (int exclusive = 0; exclusive < 2; exclusive++) begin
        logic [41:0] block;
        phase = $sformatf("DR-3 gap %0d %s", gap, exclusive ? "READ_EXCL" : "READ_SHARED");
        block = fresh_block(1, 2, 40 + gap * 2 + exclusive);
        obtain(7, block, OP_READ_EXCL);
        wait_cycles(10);
        void'(issue(8, block, exclusive ? OP_READ_EXCL : OP_READ_SHARED, 3));
        void'(issue(7, block, OP_WRITEBACK, 3 + gap));
        wait_quiet();
        obtain(9, block, OP_READ_EXCL);
        wait_quiet();
      end

    // DR-4: a PAT full of set-full misses still completes
    phase = "DR-4 PAT full of set-full misses";
    begin
      logic [41:0] extra[$];
      logic [31:0] status;
      for (int i = 0; i < pat_depth; i++)
        for (int w = 0; w < 4; w++)
          void'(issue((i + w) % 32, fresh_block(0, i & 3, 100 + (i >> 2), w), OP_READ_EXCL, 1 + (i * 4 + w) / 2));
      wait_quiet();
      note("sets full");
      fw_pause = 1'b1;
      for (int i = 0; i < pat_depth; i++)
        void'(issue((i + 11) % 32, fresh_block(0, i & 3, 100 + (i >> 2)), OP_READ_SHARED, 2 + i));
      wait_cycles(400);
      apb_read(REG_STATUS, status);
      if (int'(status[6:1]) != 2)
        fail($sformatf("STATUS shows %0d free PAT entries with the table full of set-full misses, expected 2", status[6:1]));
      note("PAT holds all but its 2 reserved entries; firmware resumes");
      fw_pause = 1'b0;
      wait_quiet(40000);
    end

    // DR-5: sustained traffic to one bank makes progress
    phase = "DR-5 one bank";
    begin
      logic [41:0] owned[$];
      int owners[$];
      measured_accepted = 0;
      for (int i = 0; i < 200; i++) begin
        Request r;
        logic [41:0] block;
        block = fresh_block(i & 1, 0, i);
        r = issue(i % 32, block, OP_READ_EXCL, 2 + i);
        r.measured = 1'b1;
        owned.push_back(block);
        owners.push_back(i % 32);
      end
      wait_quiet_progress(300, 20000);
      for (int i = 0; i < 200; i++) begin
        Request r;
        r = issue((owners[i] + 1) % 32, owned[i], OP_READ_SHARED, 2 + i);
        r.measured = 1'b1;
      end
      wait_quiet_progress(300, 20000);
      measured_accepted = 0;
      measured_offered = 0;
    end

    // DR-6: a writeback storm to a firmware-only window with slow firmware
    phase = "DR-6 writeback storm";
    fc_ready_percent = 8;
    for (int i = 0; i < 240; i++) begin
      logic [41:0] block;
      block = fresh_block(3, i & 3, i & 255);
      if (i % 12 == 5)
        void'(issue(i % 32, block, OP_READ_SHARED, 2 + i));
      else
        void'(issue(i % 32, block, OP_WRITEBACK, 2 + i));
    end
    wait_cycles(1500);
    fc_ready_percent = 100;
    wait_quiet(40000);

    // DR-7: firmware and core resets with commands outstanding
    phase = "DR-7 firmware reset";
    fc_force_low = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(issue(i, fresh_block(3, i & 3, 60), OP_READ_SHARED, 2 + i));
    wait_cycles(60);
    firmware_reset_assert();
    repeat (20) @(negedge fw_clk);
    firmware_reset_release();
    fc_force_low = 1'b0;
    wait_quiet();
    check_status_idle();
    phase = "DR-7 core reset";
    fc_force_low = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(issue(i + 8, fresh_block(3, i & 3, 61), OP_READ_SHARED, 2 + i));
    wait_cycles(60);
    fc_force_low = 1'b0;
    wait_cycles(30);
    stale_replies_on_reset = 3;
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    program_standard_windows();
    wait_core_ready();
    stale_replies_on_reset = 0;
    for (int i = 0; i < 6; i++)
      void'(issue(i + 8, fresh_block(3, i & 3, 62), OP_READ_SHARED, 2 + i));
    wait_quiet();
    check_status_idle();

    // DR-8: a non-sharer's writeback during a firmware eviction, update queue busy
    phase = "DR-8 writeback during eviction";
    begin
      logic [41:0] victim;
      Action eviction;
      victim = fresh_block(0, 3, 90);
      obtain(1, victim, OP_READ_EXCL);
      ack_hold[1] = 1'b1;
      firmware_evict(victim, 1'b0);
      wait_cycles(60);
      eviction = live_action(victim);
      if (eviction == null || eviction.kind != ACT_EVICT)
        fail("the eviction of the DR-8 victim did not start");
      for (int i = 0; i < 40; i++)
        void'(issue(10 + (i % 20), fresh_block(0, 3, 100 + i), OP_READ_EXCL, 2 + i));
      void'(issue(9, victim, OP_WRITEBACK, 22));
      wait_cycles(80);
      ack_hold[1] = 1'b0;
      wait_quiet();
      obtain(2, victim, OP_READ_SHARED);
      wait_quiet();
    end
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Second review cases R2-1 to R2-6
  // ------------------------------------------------------------------

  // make the next access the last of an odd count since the bridge's reset
  int bridge_accesses = 0;

  // wait for the next PARITY command and print what it reports
  task automatic wait_parity_command(int count);
    int guard;
    guard = 0;
    while (parity_commands_seen < count) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("no PARITY command for the writeback");
        return;
      end
    end
    note($sformatf("PARITY command: bit 114 %0d, state %0d, way %0d, entry %0d", last_parity_command[114],
                   last_parity_command[119:118], last_parity_command[121:120], last_parity_command[16:11]));
  endtask

  task automatic check_parity_count();
    logic [31:0] value;
    apb_read(REG_REQUEST_PARITY_COUNT, value);
    if (int'(value) != expect_parity_count)
      fail($sformatf("REQUEST_PARITY_COUNT %0d, expected %0d", value, expect_parity_count));
  endtask

  // the read behind the writeback must finish, with the state that the freed or kept way gives
  task automatic check_read_after(Request writeback, Request read, int expected);
    wait_settled(read, 1500);
    note($sformatf("read sampled %0d cycles behind the writeback, node %0d holds the block in state %0d",
                   read.sampled - writeback.sampled, read.node, node_state(read.node, read.block)));
    if (node_state(read.node, read.block) != expected)
      fail($sformatf("read of %h by node %0d ends in state %0d, expected %0d", read.block, read.node,
                     node_state(read.node, read.block), expected));
  endtask

  // The owner takes its block in a chosen way, in E after a READ_SHARED miss or M after a READ_EXCL, then
  // the sender writes it back with wrong parity in the given lanes and node 5 reads it gap cycles later.
  task automatic parity_writeback_case(int bank, int set, int way, int region, int grant, logic [3:0] lanes,
                                       int sender, int gap, bit frees);
    logic [41:0] ways[$];
    logic [41:0] block;
    Request writeback;
    Request read;
    int seen;
    fill_ways(bank, set, way, 20, ways);
    block = fresh_block(region, bank, set);
    obtain(3, block, grant);
    if (sender != 3 && grant == OP_READ_SHARED)
      obtain(sender, block, OP_READ_SHARED);
    wait_cycles(10);

    // the owner drops its copy as it writes back; where nothing can be freed it keeps the copy
    if (frees)
      set_node_state(3, block, ST_I);
    seen = parity_commands_seen;
    writeback = issue(sender, block, OP_WRITEBACK, 2, lanes);
    read = issue(5, block, OP_READ_SHARED, 2 + gap);
    wait_parity_command(seen + 1);
    check_read_after(writeback, read, frees ? ST_E : ST_S);
    wait_quiet();
    check_parity_count();
  endtask

  localparam int REGIONS_WITHOUT_FREE[3] = '{2, 3, 5};

  // R4-4: a WRITEBACK with wrong lane parity that matches no entry waiting for data
  task automatic review_parity_writeback();
    phase = "R4-4 lane 3, M in way 0, read one cycle behind";
    parity_writeback_case(1, 244, 0, 0, OP_READ_EXCL, 4'b1000, 3, 1, 1'b1);
    phase = "R4-4 lane 3, E in way 1, remote, read two cycles behind";
    parity_writeback_case(2, 245, 1, 1, OP_READ_SHARED, 4'b1000, 3, 2, 1'b1);
    phase = "R4-4 lane 3, M in way 2, read three cycles behind";
    parity_writeback_case(3, 246, 2, 0, OP_READ_EXCL, 4'b1000, 3, 3, 1'b1);
    phase = "R4-4 lane 3, M in way 3, remote, read 40 cycles later";
    parity_writeback_case(0, 247, 3, 1, OP_READ_EXCL, 4'b1000, 3, 40, 1'b1);
    phase = "R4-4 lane 0 frees nothing";
    parity_writeback_case(1, 248, 0, 0, OP_READ_EXCL, 4'b0001, 3, 2, 1'b0);
    phase = "R4-4 lane 1 frees nothing";
    parity_writeback_case(2, 249, 1, 1, OP_READ_SHARED, 4'b0010, 3, 2, 1'b0);
    phase = "R4-4 lane 2 frees nothing";
    parity_writeback_case(2, 242, 1, 1, OP_READ_EXCL, 4'b0100, 3, 2, 1'b0);
    phase = "R4-4 lanes 2 and 3 free nothing";
    parity_writeback_case(3, 241, 2, 0, OP_READ_SHARED, 4'b1100, 3, 1, 1'b0);
    phase = "R4-4 lanes 1 and 3 free nothing";
    parity_writeback_case(3, 250, 2, 0, OP_READ_EXCL, 4'b1010, 3, 1, 1'b0);
    phase = "R4-4 writeback from a node that does not own the block";
    parity_writeback_case(0, 251, 3, 0, OP_READ_EXCL, 4'b1000, 9, 2, 1'b0);
    phase = "R4-4 writeback from a sharer";
    parity_writeback_case(1, 243, 0, 0, OP_READ_SHARED, 4'b1000, 9, 2, 1'b0);

    // The owner's writeback one to six cycles behind its own READ_EXCL frees nothing while it hits the
    // entry, and frees the way once the entry has retired. The bench takes the change from the command.
    for (int gap = 1; gap <= 6; gap++) begin
      logic [41:0] block;
      phase = $sformatf("R4-4 writeback %0d cycles behind the owner's own read", gap);
      block = fresh_block(0, 0, 230 + gap);
      void'(issue(3, block, OP_WRITEBACK, 2 + gap, 4'b1000));
      void'(issue(3, block, OP_READ_EXCL, 2));
      wait_quiet();
      obtain(5, block, OP_READ_SHARED);
      wait_quiet();
    end

    // a read of another block in the full set, one cycle behind, takes the freed way
    phase = "R4-4 freed way of a full set";
    begin
      logic [41:0] ways[$];
      logic [41:0] block;
      Request writeback;
      Request read;
      fill_ways(2, 252, 3, 20, ways);
      block = fresh_block(1, 2, 252);
      obtain(3, block, OP_READ_EXCL);
      wait_cycles(80);
      set_node_state(3, block, ST_I);
      writeback = issue(3, block, OP_WRITEBACK, 2, 4'b1000);
      read = issue(6, fresh_block(0, 2, 252), OP_READ_EXCL, 3);
      wait_parity_command(parity_commands_seen + 1);
      check_read_after(writeback, read, ST_M);
      wait_quiet();
    end

    // a directory parity error elsewhere in the set frees nothing
    phase = "R4-4 directory parity error in the set";
    begin
      logic [41:0] block;
      logic [41:0] planted;
      Request writeback;
      Request read;
      block = fresh_block(0, 3, 253);
      planted = fresh_block(0, 3, 253);
      obtain(3, block, OP_READ_EXCL);
      firmware_dir_write(set_index(planted), 1, tag_of(planted), ST_S, 32'h0000_0010, 1'b1);
      wait_quiet();
      set_node_state(4, planted, ST_S);
      writeback = issue(3, block, OP_WRITEBACK, 2, 4'b1000);
      wait_parity_command(parity_commands_seen + 1);
      firmware_dir_write(set_index(planted), 1, 29'b0, ST_I, 32'b0);
      wait_quiet();
      set_node_state(4, planted, ST_I);
      read = issue(5, block, OP_READ_SHARED, 2);
      check_read_after(writeback, read, ST_S);
      wait_quiet();
    end

    // an owner named by DIR_WRITE in an I/O window, a firmware-only window or none keeps its way
    foreach (REGIONS_WITHOUT_FREE[i]) begin
      logic [41:0] block;
      int region;
      region = REGIONS_WITHOUT_FREE[i];
      phase = $sformatf("R4-4 writeback in region %0d, class %0d", region, window_class_of(region_base(region)));
      block = fresh_block(region, region & 3, 254);
      firmware_dir_write(set_index(block), 2, tag_of(block), ST_M, 32'h0000_0080);
      wait_quiet();
      void'(issue(7, block, OP_WRITEBACK, 2, 4'b1000));
      wait_parity_command(parity_commands_seen + 1);
      wait_quiet();
      firmware_dir_write(set_index(block), 2, 29'b0, ST_I, 32'b0);
      wait_quiet();
    end

    // an error in lane 2 that turns the owner's WRITEBACK into a read frees nothing
    phase = "R4-4 writeback opcode lost to lane 2";
    begin
      logic [41:0] block;
      Request corrupted;
      Request read;
      block = fresh_block(0, 1, 255);
      obtain(3, block, OP_READ_EXCL);
      wait_cycles(10);
      corrupted = issue(3, block, OP_READ_SHARED, 2, 4'b0100);
      read = issue(5, block, OP_READ_SHARED, 4);
      wait_parity_command(parity_commands_seen + 1);
      check_read_after(corrupted, read, ST_S);
      wait_quiet();
    end
    check_status_idle();
  endtask

  task automatic test_review2();
    logic [31:0] value;
    start_up();
    bridge_accesses = apb_accesses;

    // R2-1: a writeback whose carried hit retires while the entry is reused
    for (int offset = -2; offset <= 4; offset++) begin
      logic [41:0] v_block;
      logic [41:0] q_block;
      longint release_at;
      phase = $sformatf("R2-1 offset %0d", offset);
      v_block = fresh_block(0, 1, 50 + offset + 2);
      q_block = fresh_block(0, 2, 50 + offset + 2);
      obtain(5, v_block, OP_READ_SHARED);
      obtain(6, v_block, OP_READ_SHARED);
      obtain(3, q_block, OP_READ_SHARED);
      wait_cycles(10);
      sn_force_low = 1'b1;
      void'(issue(7, v_block, OP_READ_EXCL, 2));
      wait_cycles(6);
      sn_force_low = 1'b0;
      wait_cycles(1);
      sn_force_low = 1'b1;
      wait_cycles(40);
      void'(issue(4, q_block, OP_READ_SHARED, 10 + offset - 1));
      void'(issue(9, v_block, OP_WRITEBACK, 10 + offset));
      wait_cycles(10);
      sn_force_low = 1'b0;
      wait_quiet();
    end

    // R2-2: an owner's acknowledgment without data waits for the writeback
    phase = "R2-2 writeback still in the ring";
    begin
      logic [41:0] block;
      Request w;
      block = fresh_block(0, 0, 70);
      obtain(10, block, OP_READ_EXCL);
      wait_cycles(10);
      w = issue(10, block, OP_WRITEBACK, 60);
      void'(issue(11, block, OP_READ_SHARED, 2));
      wait_quiet();
    end
    // R4-2: the owner's writeback arrives with bad lane parity while a read waits for it
    for (int variant = 0; variant < 6; variant++) begin
      logic [41:0] block;
      Request read;
      phase = $sformatf("R4-2 variant %0d", variant);
      block = fresh_block(variant & 1, variant & 3, 72 + (variant >> 2));
      obtain(3, block, variant == 1 ? OP_READ_SHARED : OP_READ_EXCL);
      wait_cycles(10);
      set_node_state(3, block, ST_I);
      case (variant)
        3: begin
          firmware_evict(block, 1'b0);
          void'(issue(3, block, OP_WRITEBACK, 80, 4'b1000));
        end

        // the DONE arrives while the entry still owes its snoop, behind a full message buffer
        4: begin
          sn_force_low = 1'b1;
          for (int i = 0; i < 6; i++)
            void'(issue(7 + i, fresh_block(0, i & 3, 90), OP_READ_SHARED, 2 + i));
          read = issue(5, block, OP_READ_SHARED, 12);
          void'(issue(3, block, OP_WRITEBACK, 22, 4'b0001));
          wait_cycles(200);
          sn_force_low = 1'b0;
        end

        // an eviction in a high entry, with the low entries held by firmware requests
        5: begin
          fw_pause = 1'b1;
          for (int i = 0; i < 11; i++)
            void'(issue(20 + i, fresh_block(3, i & 3, 91), OP_READ_SHARED, 2 + i));
          wait_cycles(40);
          send_eviction(block, 1'b0);
          void'(issue(3, block, OP_WRITEBACK, 80, 4'b0100));
          wait_cycles(150);
          fw_pause = 1'b0;
        end
        default: begin
          read = issue(5, block, variant == 2 ? OP_READ_EXCL : OP_READ_SHARED, 2);
          void'(issue(3, block, OP_WRITEBACK, variant == 0 ? 60 : 3, variant == 2 ? 4'b0100 : 4'b0010));
        end
      endcase
      wait_quiet();
      if (variant != 3 && variant != 5 && node_state(5, block) == ST_I)
        fail($sformatf("R4-2 variant %0d: the read of %h never got its grant", variant, block));
    end

    review_parity_writeback();

    phase = "R2-2 writeback update under bank pressure";
    begin
      logic [41:0] block;
      block = fresh_block(0, 1, 71);
      obtain(12, block, OP_READ_EXCL);
      wait_cycles(10);
      for (int i = 0; i < 30; i++)
        void'(issue(16 + (i % 16), fresh_block(1, 1, 120 + i), OP_READ_EXCL, 2 + i));
      void'(issue(12, block, OP_WRITEBACK, 17));
      void'(issue(13, block, OP_READ_SHARED, 18));
      wait_quiet();
    end

    // R2-3: two misses a cycle apart to a set with ways 2 and 3 free
    phase = "R2-3 consecutive misses to one set";
    begin
      logic [41:0] ways[$];
      logic [41:0] x_block;
      logic [41:0] y_block;
      fill_ways(2, 40, 2, 1, ways);
      wait_cycles(80);
      x_block = fresh_block(0, 2, 40, 1);
      y_block = fresh_block(0, 2, 40, 2);
      void'(issue(3, x_block, OP_READ_EXCL, 3));
      void'(issue(4, y_block, OP_READ_SHARED, 4));
      wait_quiet();
      wait_cycles(80);
      obtain(5, fresh_block(0, 2, 40, 2), OP_READ_SHARED);
      wait_quiet();
      wait_cycles(80);
      obtain(6, fresh_block(0, 2, 40, 3), OP_READ_SHARED);
      wait_quiet();
    end

    // R2-4: an eviction whose owner's writeback is on its way
    phase = "R2-4 eviction meets the owner's writeback";
    begin
      logic [41:0] victim;
      logic [41:0] shared;
      victim = fresh_block(0, 3, 80);
      obtain(14, victim, OP_READ_EXCL);
      wait_cycles(10);
      void'(issue(14, victim, OP_WRITEBACK, 70));
      firmware_evict(victim, 1'b0);
      wait_quiet();
      obtain(15, victim, OP_READ_SHARED);
      phase = "R2-4 eviction of three sharers with sn_ready low";
      shared = fresh_block(0, 3, 81);
      obtain(9, shared, OP_READ_SHARED);
      obtain(2, shared, OP_READ_SHARED);
      obtain(5, shared, OP_READ_SHARED);
      sn_force_low = 1'b1;
      firmware_evict(shared, 1'b0);
      wait_cycles(40);
      sn_force_low = 1'b0;
      wait_quiet();
    end

    // R2-5: a firmware-window writeback accepted with 2 PAT entries free survives fw_rst_n
    phase = "R2-5 writeback command across fw_rst_n";
    begin
      logic [41:0] held[$];
      for (int i = 0; i < pat_depth - 2; i++) begin
        logic [41:0] block;
        block = fresh_block(1, i & 3, 150 + (i >> 2));
        void'(issue(20, block, OP_READ_SHARED, 1 + i));
        held.push_back(block);
      end
      wait_quiet();
      ack_hold[20] = 1'b1;
      foreach (held[i])
        void'(issue(21 + (i % 10), held[i], OP_READ_SHARED, 2 + i));
      wait_cycles(120);
      fc_force_low = 1'b1;
      wait_cycles(20);
      void'(issue(22, fresh_block(3, 0, 33), OP_WRITEBACK, 2));
      wait_cycles(40);
      firmware_reset_assert();
      repeat (12) @(negedge fw_clk);
      firmware_reset_release();
      fc_force_low = 1'b0;
      wait_cycles(100);
      ack_hold[20] = 1'b0;
      wait_quiet();
    end
    check_status_idle();

    // R2-7: owner data in every entry below the reserve, then evictions in the reserve
    phase = "R2-7 owner data in each PAT entry";
    begin
      logic [41:0] held[$];
      logic [41:0] owned[$];
      logic [41:0] evicted[2];
      int half;
      half = (pat_depth - 2) / 2;
      for (int k = 0; k < pat_depth - 2; k++) begin
        held.push_back(fresh_block(k & 1, k & 3, 180 + (k >> 2)));
        void'(issue(k < half ? 20 : 21, held[k], OP_READ_EXCL, 2 + 2 * k));
        owned.push_back(fresh_block(0, k & 3, 200 + (k >> 2)));
        void'(issue(24 + (k & 3), owned[k], OP_READ_EXCL, 3 + 2 * k));
      end
      for (int v = 0; v < 2; v++) begin
        evicted[v] = fresh_block(1, v, 230);
        void'(issue(22, evicted[v], OP_READ_EXCL, 2 + v));
      end
      wait_quiet();

      // fill the entries from the lowest, each first waiting for its owner's writeback
      ack_hold[20] = 1'b1;
      ack_hold[21] = 1'b1;
      for (int k = 0; k < pat_depth - 2; k++) begin
        Request read;
        Request writeback;
        writeback = issue(24 + (k & 3), owned[k], OP_WRITEBACK, 40);
        read = issue(11 + (k & 3), owned[k], OP_READ_SHARED, 2);
        wait_settled(read);
        wait_settled(writeback);
        read = issue(30, held[k], OP_READ_SHARED, 2);
        wait_cycles(12);
        if (!read.accepted)
          fail($sformatf("read of %h to hold PAT entry %0d was not accepted", held[k], k));
      end

      // take the reserve with evictions, free the low half and meet the evictions with reads
      phase = "R2-7 conflicts on the reserved PAT entries";
      ack_hold[22] = 1'b1;
      firmware_evict(evicted[0], 1'b0);
      firmware_evict(evicted[1], 1'b0);
      for (int v = 0; v < 2; v++) begin
        int guard;
        guard = 0;
        while (live_action(evicted[v]) == null || live_action(evicted[v]).entry < 0) begin
          @(negedge clk);
          guard++;
          if (guard > 2000) begin
            fail($sformatf("eviction of %h did not start", evicted[v]));
            break;
          end
        end
      end
      note($sformatf("evictions hold entries %0d and %0d", live_action(evicted[0]).entry, live_action(evicted[1]).entry));
      ack_hold[20] = 1'b0;
      wait_cycles(80);
      void'(issue(5, evicted[0], OP_READ_SHARED, 2));
      void'(issue(6, evicted[1], OP_READ_EXCL, 3));
      wait_cycles(200);
      ack_hold[21] = 1'b0;
      ack_hold[22] = 1'b0;
      wait_quiet();
    end
    check_status_idle();

    // R4-6: a read whose hit forwarding replaces, in a full set, names the way that held the hit
    phase = "R4-6 set-full victim after forwarding";
    begin
      logic [41:0] ways[$];
      logic [41:0] refill;
      for (int w = 0; w < 4; w++) begin
        ways.push_back(fresh_block(0, 1, 60, (w + 2) & 3));
        obtain(1 + w, ways[w], OP_READ_EXCL);
      end
      wait_cycles(80);
      refill = fresh_block(0, 1, 60, 1);
      void'(issue(1, ways[0], OP_WRITEBACK, 3));
      void'(issue(6, refill, OP_READ_SHARED, 4));
      void'(issue(7, ways[0], OP_READ_EXCL, 5));
      wait_quiet();
      obtain(8, ways[0], OP_READ_SHARED);
      wait_quiet();
    end

    // R4-6: an eviction in the top PAT entry while a steady stream keeps the lower entries busy
    phase = "R4-6 eviction under a steady stream";
    begin
      logic [41:0] victim;
      victim = fresh_block(0, 2, 61);
      obtain(1, victim, OP_READ_SHARED);
      obtain(2, victim, OP_READ_SHARED);
      wait_quiet();
      sn_force_low = 1'b1;
      for (int i = 0; i < 1000; i++)
        void'(issue(i % 32, fresh_block(2, i & 3, i >> 2), i & 1 ? OP_WRITE_IO : OP_READ_IO, 2 + i));
      wait_cycles(40);
      firmware_evict(victim, 1'b0);
      wait_cycles(40);
      sn_force_low = 1'b0;
      wait_quiet();
      obtain(3, victim, OP_READ_SHARED);
      wait_quiet();
    end

    // R4-6: an eviction that firmware sends right behind a DIR_WRITE while the PAT is full
    phase = "R4-6 eviction behind a DIR_WRITE with the PAT full";
    begin
      logic [41:0] evicted[3];
      for (int v = 0; v < 3; v++) begin
        evicted[v] = fresh_block(0, v, 62);
        obtain(4, evicted[v], OP_READ_SHARED);
        obtain(5, evicted[v], OP_READ_SHARED);
      end
      wait_quiet();

      // hold the entries below the reserve with firmware requests and the reserve with two evictions
      fw_pause = 1'b1;
      ack_hold[4] = 1'b1;
      ack_hold[5] = 1'b1;
      for (int i = 0; i < pat_depth - 2; i++)
        void'(issue(8 + i % 20, fresh_block(3, i & 3, 100 + (i >> 2)), OP_READ_SHARED, 2 + i));
      wait_cycles(60);
      send_eviction(evicted[0], 1'b0);
      send_eviction(evicted[1], 1'b0);
      wait_cycles(40);

      // the third eviction must wait for an entry
      firmware_dir_write(3 | (240 << 2), 0, 29'h0, ST_I, '0);
      send_eviction(evicted[2], 1'b0);
      wait_cycles(60);
      fw_pause = 1'b0;
      wait_cycles(40);
      ack_hold[4] = 1'b0;
      ack_hold[5] = 1'b0;
      wait_quiet();
    end
    check_status_idle();

    // R2-6: the APB bridge after an odd number of accesses
    phase = "R2-6 rst_n alone after an odd access count";
    if ((apb_accesses - bridge_accesses) % 2 == 0)
      apb_check(REG_ID);
    apb_write(window_register(7, 0), 32'h1234_5678);
    wait_cycles(20);
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    wait_cycles(300);
    bridge_accesses = apb_accesses;
    apb_check(window_register(7, 0));
    program_standard_windows();
    wait_core_ready();

    phase = "R2-6 write during rst_n";
    if ((apb_accesses - bridge_accesses) % 2 == 0)
      apb_check(REG_ID);
    core_reset_assert();
    begin
      logic [31:0] rdata;
      bit error;
      bit aborted;
      apb_access(1'b1, window_register(8, 0), 32'h0000_CAFE, 4'hF, rdata, error, aborted);
      if (!error)
        fail("APB write during rst_n completed without pslverr");
    end
    core_reset_release();
    wait_cycles(300);
    bridge_accesses = apb_accesses;
    apb_check(window_register(8, 0));
    apb_write(window_register(8, 0), 32'h0000_BEEF);
    apb_check(window_register(8, 0));
    program_standard_windows();
    wait_core_ready();

    phase = "R2-6 presetn alone after an odd access count";
    if ((apb_accesses - bridge_accesses) % 2 == 0)
      apb_check(REG_ID);
    apb_write(REG_ERROR_STATUS, 32'hF);
    void'(issue(3, fresh_block(0, 1, 5), OP_READ_SHARED, 2, 4'b0100));
    wait_quiet();
    wait_cycles(20);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    bridge_accesses = apb_accesses;
    apb_read(REG_ERROR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("ERROR_STATUS %h after presetn: the request-parity bit was cleared by a repeated write", value));
    for (int i = 0; i < 4; i++)
      apb_check(window_register(i, 4));
    apb_write(REG_ERROR_STATUS, 32'hF);
    expect_error_parity = 1'b0;
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Third review cases: R5-3
  // ------------------------------------------------------------------

  task automatic expect_command_free(int expected, string when);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    note($sformatf("%0d command entries free %s", status[14:8], when));
    if (int'(status[14:8]) != expected)
      fail($sformatf("STATUS shows %0d free command entries %s, expected %0d", status[14:8], when, expected));
  endtask

  // take the queue to 1 free entry with a credited burst
  task automatic short_queue_burst(ref logic [41:0] owned[$], input int first_owner);
    Request burst[$];
    logic [31:0] status;
    int fill;
    int seen;

    phase = "R5-3 command queue down to 8 free entries";
    fw_pause = 1'b1;
    apb_read(REG_STATUS, status);
    fill = int'(status[14:8]) - 8;
    for (int i = 0; i < fill; i++)
      void'(issue(i % 32, fresh_block(3, i & 3, 170 + (i >> 2)), OP_WRITEBACK, 2 + i));
    wait_cycles(2);
    wait_ring_empty();
    wait_cycles(60);
    expect_command_free(8, "before the burst");
    if (rq_ready !== 1'b1)
      fail("rq_ready low with 8 command entries free");

    // send seven beats back to back, owners last
    phase = "R5-3 parity writebacks in the last credited beats";
    seen = parity_commands_seen;
    for (int i = 0; i < 4; i++)
      burst.push_back(issue(20 + i, fresh_block(3, i, 190), OP_WRITEBACK, 2));
    for (int i = 0; i < 3; i++)
      burst.push_back(issue(3 + first_owner + i, owned[first_owner + i], OP_WRITEBACK, 2, 4'b1000));
    wait_cycles(2);
    wait_ring_empty(600);
    foreach (burst[i])
      if (burst[i].sampled != burst[0].sampled + i)
        fail($sformatf("beat %0d of the burst sampled %0d cycles after the first", i,
                       burst[i].sampled - burst[0].sampled));
    wait_parity_command(seen + 3);
    expect_command_free(1, "after the credited burst");
    if (rq_ready !== 1'b0)
      fail("rq_ready high with 1 command entry free");
  endtask

  // drain the queue, then read the freed blocks
  task automatic read_freed_blocks(ref logic [41:0] owned[$], input int first, input int count);
    logic [31:0] status;
    int guard;
    fw_pause = 1'b0;
    guard = 0;
    do begin
      wait_cycles(100);
      apb_read(REG_STATUS, status);
      guard++;
      if (guard > 40) begin
        fail($sformatf("command queue did not drain after firmware resumed, %0d entries free", status[14:8]));
        return;
      end
    end while (int'(status[14:8]) != 64 || work_q.size() != 0 || work_active);

    // expect E from memory
    for (int i = first; i < first + count; i++) begin
      obtain(24 + i, owned[i], OP_READ_SHARED);
      if (node_state(24 + i, owned[i]) != ST_E)
        fail($sformatf("read of %h after its owner's parity writeback ends in state %0d, expected E", owned[i],
                       node_state(24 + i, owned[i])));
    end
    wait_quiet();
    check_status_idle();
  endtask

  // Owners' parity writebacks in the last credited beats
  task automatic review_parity_writebacks_short_queue();
    logic [41:0] owned[$];

    phase = "R5-3 owners take their blocks";
    for (int i = 0; i < 3; i++) begin
      owned.push_back(fresh_block(i & 1, i & 3, 160 + i));
      obtain(3 + i, owned[i], i & 1 ? OP_READ_SHARED : OP_READ_EXCL);
    end
    wait_quiet();

    // the last credited beats leave 1 free
    short_queue_burst(owned, 0);
    read_freed_blocks(owned, 0, 3);
  endtask

  // assert rst_n offset cycles after P0 of a parity writeback
  task automatic reset_around_parity_writeback(int offset);
    logic [41:0] block;
    Request writeback;
    logic [127:0] expected;
    longint sampled;
    longint reset_edge;
    int index;
    int guard;
    int first;
    bit replied;
    bit offered;
    bit parity_taken;
    bit x3_ran;

    phase = $sformatf("R5-3 rst_n %0d cycles after P0 of a parity writeback", offset);
    block = fresh_block(0, 2, 60 + offset);
    obtain(3, block, OP_READ_EXCL);
    wait_quiet();
    index = directory_find(block);

    // hold fc_ready low, predict the command
    fc_force_low = 1'b1;
    probe_commands.delete();
    command_probe = 1'b1;
    writeback = issue(3, block, OP_WRITEBACK, 2, 4'b1000);
    expected = '0;
    expected[3:0] = 4'(CMD_PARITY);
    expected[10:4] = 7'(sequence_of(command_next));
    expected[16:11] = 6'(NO_ENTRY);
    expected[114] = 1'b1;
    expected[119:118] = 2'(way_state[index]);
    expected[121:120] = 2'(index % 4);

    // watch the reply slot
    guard = 0;
    while (writeback.sampled == 0) begin
      @(negedge clk);
      guard++;
      if (guard > 200) begin
        fail("the parity writeback was never sampled");
        return;
      end
    end
    sampled = writeback.sampled;
    expected[113:18] = writeback.data;
    replied = 1'b0;
    for (int k = 0; k < offset; k++) begin
      @(negedge clk);
      if (rs_valid === 1'b1 && rs_tid == 16'(writeback.tid)) begin
        replied = 1'b1;
        if (rs_retry !== 1'b0)
          fail("the parity writeback was retried");
      end
    end
    if (rq_ready !== 1'b1)
      fail("rq_ready low before the reset, with nothing else in flight");
    offered = fc_valid === 1'b1;
    core_reset_assert();

    // accept that command ahead of RESET
    old_history[-1] = expected;

    // find the first reset edge
    reset_edge = -1;
    for (int k = 0; k < 8; k++) begin
      @(negedge clk);
      if (reset_edge < 0 && rq_ready === 1'b0)
        reset_edge = cycle;
      if (rs_valid === 1'b1 && rs_tid == 16'(writeback.tid) && cycle <= sampled + 5)
        replied = 1'b1;
    end
    x3_ran = reset_edge > sampled + 3;
    note($sformatf("reset reached the core at edge n+%0d, reply %0d, command offered on fc_* %0d",
                   reset_edge - sampled, replied, offered));
    if (reset_edge < 0)
      fail("rq_ready still high 8 cycles after rst_n was asserted");
    if (replied && !x3_ran)
      fail("the writeback got a reply although the reset reached the core before its X3 edge");
    wait_cycles(30);
    core_reset_release();

    // hold the command through the clear
    guard = 0;
    while (core_clearing) begin
      @(negedge clk);
      guard++;
      if (guard > 3000) begin
        fail("rq_ready did not rise after the reset");
        return;
      end
    end
    if (offered && (fc_valid !== 1'b1 || fc_data !== expected))
      fail($sformatf("command offered before rst_n is no longer offered after the clear: valid %0d data %h",
                     fc_valid, fc_data));
    fc_force_low = 1'b0;
    program_standard_windows();
    wait_core_ready();
    command_probe = 1'b0;

    // check PARITY whole or absent, then RESET
    parity_taken = probe_commands.size() != 0 && int'(probe_commands[0][3:0]) == CMD_PARITY;
    first = parity_taken ? 1 : 0;
    note($sformatf("firmware read %0d commands after the reset, PARITY first %0d", probe_commands.size(),
                   parity_taken));
    if (parity_taken && probe_commands[0] !== expected)
      fail($sformatf("PARITY command read after the reset is %h, expected %h", probe_commands[0], expected));
    if (probe_commands.size() <= first || int'(probe_commands[first][3:0]) != CMD_RESET)
      fail("the first command after the reset, behind any offered PARITY, is not RESET");
    if (offered && !parity_taken)
      fail("the PARITY command offered before the reset was lost");
    if (parity_taken && !x3_ran)
      fail("PARITY command for a writeback that the reset stopped before X3");

    // Read twice after the clear. A stale free of the new owner's way would turn the second read into a miss.
    obtain(5, block, OP_READ_SHARED);
    if (node_state(5, block) != ST_E)
      fail($sformatf("first read after the reset ends in state %0d, expected E", node_state(5, block)));
    wait_cycles(300);
    obtain(6, block, OP_READ_SHARED);
    if (node_state(6, block) != ST_S || node_state(5, block) != ST_S)
      fail($sformatf("second read after the reset leaves nodes 5 and 6 in states %0d and %0d, expected S and S",
                     node_state(5, block), node_state(6, block)));
    wait_quiet();
  endtask

  localparam int RESET_OFFSETS[9] = '{0, 1, 2, 3, 4, 5, 6, 7, 11};

  task automatic test_review3();

    // clear the directory first
    phase = "R5-3 start";
    if (core_ready_seen) begin
      core_reset_assert();
      wait_cycles(20);
      core_reset_release();
      program_standard_windows();
      wait_core_ready();
    end else
      start_up();

    foreach (RESET_OFFSETS[i])
      reset_around_parity_writeback(RESET_OFFSETS[i]);
    check_status_idle();
    review_parity_writebacks_short_queue();
  endtask

  // ------------------------------------------------------------------
  // Credit overrun: beats past the ring stop's credit against the credit guard
  // ------------------------------------------------------------------

  int guard_cases[string];
  int status_reads = 0;
  int status_free_max = 0;

  function automatic void reached(string name);
    guard_cases[name]++;
  endfunction

  // read STATUS until the given edge; no reading may show more than 64 free, or more than can be free
  task automatic poll_status(longint last_edge);
    logic [31:0] status;
    int written;
    int free;
    int high;
    while (cycle < last_edge && !failed) begin
      written = command_next + expected_q.size();
      apb_read(REG_STATUS, status);
      free = int'(status[14:8]);
      high = flush_held ? (fw_in_reset ? 0 : 64) : 64 - written + ack_sent_count;
      status_reads++;
      if (free > status_free_max)
        status_free_max = free;
      if (free > 64 || free > high)
        fail($sformatf("STATUS shows %0d free command entries, at most %0d can be free", free, high));
    end
  endtask

  task automatic wait_sampled(Request r, int limit = 2000);
    int guard;
    guard = 0;
    while (r.sampled == 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("beat of node %0d tid %h was never sampled", r.node, r.tid));
        return;
      end
    end
  endtask

  // firmware-only writebacks past the credit, one a cycle, each given up by the ring stop after a retry
  task automatic overrun_stream(int beats, ref Request stream[$]);
    stream.delete();
    ring_overrun += beats;
    for (int i = 0; i < beats; i++) begin
      Request r;
      r = issue(i % 32, fresh_block(3, i & 3, 40 + (i >> 2)), OP_WRITEBACK, 2 + i);
      r.once = 1'b1;
      stream.push_back(r);
    end
  endtask

  // wait for the replies of a list of beats, which must have been sampled one a cycle
  task automatic wait_replies(Request beats[$], string what);
    wait_cycles(2);
    wait_ring_empty();
    wait_cycles(8);
    ring_overrun = 0;
    foreach (beats[i])
      if (beats[i].sampled != beats[0].sampled + i)
        fail($sformatf("%s: beat %0d sampled %0d edges after the first, expected %0d", what, i,
                       beats[i].sampled - beats[0].sampled, i));
  endtask

  function automatic int count_accepted(Request beats[$]);
    int count;
    count = 0;
    foreach (beats[i])
      if (beats[i].accepted)
        count++;
    return count;
  endfunction

  // firmware, still paused, acknowledges its oldest command alone
  task automatic acknowledge_oldest(output longint handed);
    work_t oldest;
    int seen;
    int guard;
    handed = -1;
    if (work_q.size() == 0) begin
      fail("firmware holds no command to acknowledge");
      return;
    end
    oldest = work_q.pop_front();
    if (oldest.command[17])
      fail($sformatf("command %h names an entry, so an ACK alone does not finish it", oldest.command));
    seen = replies_applied;
    send_reply(make_reply(RPL_ACK, 1'b1, sequence_of(oldest.index), 0), cycle);
    guard = 0;
    while (replies_applied == seen) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail("the acknowledgment did not reach the slice");
        return;
      end
    end
    handed = last_reply_edge;
    note($sformatf("firmware acknowledges command %0d alone, handed over at edge %0d", sequence_of(oldest.index),
                   handed));
  endtask

  // Pause firmware and fill the command queue with firmware-only writebacks: credited ones down to 1
  // free slot, then two beats past the credit, of which the first takes the last slot.
  task automatic fill_command_queue();
    Request burst[$];
    Request pair[$];
    logic [31:0] status;
    int fill;

    // credited writebacks down to 8 free
    fw_pause = 1'b1;
    apb_read(REG_STATUS, status);
    fill = int'(status[14:8]) - 8;
    for (int i = 0; i < fill; i++)
      void'(issue(i % 32, fresh_block(3, i & 3, 100 + (i >> 2)), OP_WRITEBACK, 2 + i));
    wait_cycles(2);
    wait_ring_empty();
    wait_cycles(60);
    expect_command_free(8, "before the credited burst");

    // a credited burst of seven leaves 1
    for (int i = 0; i < 7; i++)
      burst.push_back(issue(20 + i, fresh_block(3, i & 3, 90), OP_WRITEBACK, 2));
    wait_cycles(2);
    wait_replies(burst, "credited burst");
    wait_cycles(60);
    expect_command_free(1, "after the credited burst");
    if (rq_ready !== 1'b0)
      fail("rq_ready high with 1 command entry free");
    if (count_accepted(burst) == burst.size())
      reached("credited burst of seven accepted, 1 slot left");

    // the first beat past the credit takes the last slot, the one behind it is retried
    ring_overrun = 2;
    pair.push_back(issue(28, fresh_block(3, 0, 91), OP_WRITEBACK, 2));
    pair.push_back(issue(29, fresh_block(3, 1, 91), OP_WRITEBACK, 2));
    pair[1].once = 1'b1;
    wait_replies(pair, "pair past the credit");
    expect_first_reply(pair[0], 1'b0, "WRITEBACK with 1 slot free and none ahead");
    expect_first_reply(pair[1], 1'b1, "WRITEBACK behind the one that took the last slot");
    wait_cycles(60);
    expect_command_free(0, "after the last slot was taken past the credit");
    reached("1 free, no writeback ahead: accepted, STATUS then reads 0");
    reached("1 free, the writeback ahead took the last slot: retried");
  endtask

  // firmware resumes, and rq_ready rises once its acknowledgments free 8 slots
  task automatic drain_command_queue();
    int guard;
    fw_pause = 1'b0;
    guard = 0;
    while (rq_ready !== 1'b1) begin
      @(negedge clk);
      guard++;
      if (guard > 3000) begin
        fail("rq_ready did not rise after firmware resumed");
        return;
      end
    end
    note($sformatf("rq_ready high again, at most %0d command entries free", command_free_high()));
  endtask

  // the one beat of a stream that took the freed slot, with a beat on either side
  task automatic report_freed_slot(Request stream[$], longint handed);
    int taken;
    longint n;
    taken = -1;
    foreach (stream[i])
      if (stream[i].accepted)
        taken = i;
    if (count_accepted(stream) != 1 || taken < 1 || taken + 1 >= stream.size()) begin
      fail($sformatf("%0d beats of the stream took the freed slot, expected one inside the stream",
                     count_accepted(stream)));
      return;
    end
    n = stream[taken].sampled;
    note($sformatf("slot counted from edge %0d, %0d edges after the acknowledgment was handed over: beat at %0d retried (slot at its n+2), beat at %0d accepted (slot at its n+1), beat at %0d retried (slot at its own edge)",
                   n + 1, n + 1 - handed, n - 1, n, n + 1));
    reached("acknowledgment among beats in every cycle: counted at n+1, not at n+2");
  endtask

  // acknowledgments, one slot free, every kind of writeback, local reads and presetn with the queue full
  task automatic overrun_every_kind();
    logic [41:0] owned;
    logic [41:0] parity_owned;
    logic [41:0] planted;
    Request beats[$];
    Request stream[$];
    Request read;
    Request parity_read;
    Request again;
    Action waiting;
    longint handed;

    // an owner, a lane-3 owner and a set with a directory parity error
    phase = "credit overrun: blocks for the writebacks";
    owned = fresh_block(0, 0, 240);
    parity_owned = fresh_block(0, 1, 241);
    planted = fresh_block(0, 3, 242);
    obtain(3, owned, OP_READ_EXCL);
    obtain(6, parity_owned, OP_READ_EXCL);
    firmware_dir_write(set_index(planted), 1, tag_of(planted), ST_S, 32'h0000_0010, 1'b1);
    wait_quiet();
    set_node_state(4, planted, ST_S);
    phase = "credit overrun: command queue filled";
    fill_command_queue();

    // an acknowledgment among beats in every cycle
    phase = "credit overrun: an acknowledgment among beats in every cycle";
    overrun_stream(140, stream);
    wait_sampled(stream[30]);
    acknowledge_oldest(handed);
    poll_status(cycle + 100);
    wait_replies(stream, phase);
    report_freed_slot(stream, handed);
    wait_cycles(60);
    expect_command_free(0, "after the stream");

    // one slot free behind a writeback that writes no command, then behind one that the guard retried
    phase = "credit overrun: one slot free";
    acknowledge_oldest(handed);
    wait_cycles(80);
    expect_command_free(1, "after one acknowledgment");
    beats.push_back(issue(10, fresh_block(0, 2, 243), OP_WRITEBACK, 2));
    beats.push_back(issue(11, fresh_block(3, 0, 243), OP_WRITEBACK, 2));
    beats.push_back(issue(12, fresh_block(3, 1, 243), OP_WRITEBACK, 2));
    foreach (beats[i])
      beats[i].once = 1'b1;
    ring_overrun = 3;
    wait_replies(beats, phase);
    expect_first_reply(beats[0], 1'b0, "correct WRITEBACK with 1 slot free");
    expect_first_reply(beats[1], 1'b1, "WRITEBACK behind one that wrote no command");
    expect_first_reply(beats[2], 1'b0, "WRITEBACK behind one that the guard retried");
    wait_cycles(60);
    expect_command_free(0, "after the last slot was taken");
    reached("1 free, the writeback ahead wrote no command: retried");
    reached("1 free, the writeback ahead was retried by the guard: accepted");

    // every kind of writeback with no slot free, then local reads of the owners' blocks
    phase = "credit overrun: every kind of writeback with no slot free";
    beats.delete();
    beats.push_back(issue(3, owned, OP_WRITEBACK, 2));
    beats.push_back(issue(6, parity_owned, OP_WRITEBACK, 3, 4'b1000));
    beats.push_back(issue(7, fresh_block(0, 3, 242), OP_WRITEBACK, 4));
    beats.push_back(issue(13, fresh_block(2, 0, 244), OP_WRITEBACK, 5));
    beats.push_back(issue(14, fresh_block(3, 1, 244), OP_WRITEBACK, 6));
    beats.push_back(issue(15, fresh_block(5, 2, 244), OP_WRITEBACK, 7));
    beats.push_back(issue(16, fresh_block(1, 3, 244), OP_WRITEBACK, 8));
    beats.push_back(issue(17, fresh_block(0, 0, 244), OP_WRITEBACK, 9, 4'b0001));
    foreach (beats[i])
      beats[i].once = 1'b1;
    read = issue(5, owned, OP_READ_SHARED, 12);
    parity_read = issue(8, parity_owned, OP_READ_SHARED, 13);
    ring_overrun = beats.size() + 2;
    poll_status(cycle + 60);
    wait_replies(beats, phase);
    foreach (beats[i])
      expect_first_reply(beats[i], 1'b1, "WRITEBACK with no command slot free");
    expect_first_reply(read, 1'b0, "local READ_SHARED with no command slot free");
    expect_first_reply(parity_read, 1'b0, "local READ_SHARED with no command slot free");
    reached("local reads accepted with no command slot free");

    // The retried lane-3 writeback freed nothing, so the read snoops its owner. The other read snoops
    // node 3, which has written back, and waits for a writeback that the guard retries.
    wait_settled(parity_read);
    reached("lane-3 writeback retried: the read snoops its owner");
    wait_cycles(100);
    waiting = live_action(owned);
    if (read.settled || waiting == null || waiting.wait_from != 3 || !waiting.waiting())
      fail("the read of the owned block does not wait for node 3's writeback");
    again = issue(3, owned, OP_WRITEBACK, 2);
    again.once = 1'b1;
    ring_overrun = 1;
    wait_ring_empty();
    wait_cycles(8);
    ring_overrun = 0;
    expect_first_reply(again, 1'b1, "owner's WRITEBACK that a waiting read hits");
    if (read.settled)
      fail("the read of the owned block finished without node 3's writeback");
    reached("entry waits while the guard retries its owner's writeback");
    check_error_registers();
    expect_command_free(0, "after the retried writebacks");

    // presetn alone while beats past the credit go on
    phase = "credit overrun: presetn with the command queue full";
    overrun_stream(80, stream);
    wait_sampled(stream[10]);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    expect_command_free(0, "in the first access after presetn");
    reached("presetn: the first access after it reads the core's count");
    wait_replies(stream, phase);
    if (count_accepted(stream) != 0)
      fail($sformatf("%0d writebacks accepted with no command slot free", count_accepted(stream)));

    // node 3 sends its writeback again once firmware has acknowledged the queue
    phase = "credit overrun: firmware drains the queue";
    drain_command_queue();
    again = issue(3, owned, OP_WRITEBACK, 2);
    wait_settled(again);
    wait_settled(read);
    if (again.accepted)
      reached("writeback sent again after the acknowledgments: accepted");
    wait_quiet();
    firmware_dir_write(set_index(planted), 1, 29'b0, ST_I, 32'b0);
    wait_quiet();
    set_node_state(4, planted, ST_I);
    check_status_idle();
  endtask

  // a firmware eviction and the late writeback rule with the queue full
  task automatic overrun_late_rule();
    logic [41:0] block;
    Action eviction;
    Request beats[$];
    Request owner;
    Request other;
    longint handed;
    int guard;

    // node 3 owns the block and drops it, so the eviction waits for its writeback
    phase = "credit overrun: eviction with no command slot free";
    block = fresh_block(0, 1, 245);
    obtain(3, block, OP_READ_EXCL);
    wait_quiet();
    set_node_state(3, block, ST_I);
    fill_command_queue();
    hold_set(set_index(block));
    wait_cycles(10);
    send_eviction(block, 1'b0);
    eviction = null;
    guard = 0;
    while (eviction == null || eviction.entry < 0 || eviction.snoops_sent < eviction.snoop_type.size() ||
           eviction.acks_pending != 0 || hold_count[set_index(block)] != 0) begin
      @(negedge clk);
      eviction = live_action(block);
      if (eviction != null && eviction.kind != ACT_EVICT)
        eviction = null;
      guard++;
      if (guard > 2000) begin
        fail("the eviction did not start with the command queue full");
        return;
      end
    end
    wait_cycles(12);
    if (eviction.wait_from != 3 || !eviction.waiting())
      fail("the eviction does not wait for node 3's data");
    reached("EVICT takes its entry with no command slot free");

    // the owner's writeback is retried by the guard, although the eviction holds node 3
    phase = "credit overrun: writebacks to the evicted block with no slot free";
    beats.push_back(issue(3, block, OP_WRITEBACK, 2));
    beats.push_back(issue(9, block, OP_WRITEBACK, 2));
    beats.push_back(issue(18, fresh_block(3, 2, 246), OP_WRITEBACK, 2));
    foreach (beats[i])
      beats[i].once = 1'b1;
    ring_overrun = 3;
    wait_replies(beats, phase);
    foreach (beats[i])
      expect_first_reply(beats[i], 1'b1, "WRITEBACK with no command slot free");
    if (eviction.retired || !eviction.waiting())
      fail("the eviction ended without node 3's data");
    reached("owner's writeback that the eviction waits for retried by the guard");

    // a late-rule retry one place ahead still counts for the guard
    phase = "credit overrun: late rule retry one place ahead";
    acknowledge_oldest(handed);
    wait_cycles(80);
    expect_command_free(1, "after one acknowledgment");
    beats.delete();
    beats.push_back(issue(9, block, OP_WRITEBACK, 2));
    beats.push_back(issue(19, fresh_block(3, 3, 246), OP_WRITEBACK, 2));
    beats.push_back(issue(20, fresh_block(3, 0, 247), OP_WRITEBACK, 2));
    foreach (beats[i])
      beats[i].once = 1'b1;
    ring_overrun = 3;
    wait_replies(beats, phase);
    expect_first_reply(beats[0], 1'b1, "non-holder's WRITEBACK during the eviction");
    expect_first_reply(beats[1], 1'b1, "WRITEBACK behind one that the late rule retried");
    expect_first_reply(beats[2], 1'b0, "WRITEBACK behind one that the guard retried");
    wait_cycles(60);
    expect_command_free(0, "after the last slot was taken");
    reached("late-rule retry one place ahead counts for the guard");

    // the owner's writeback ends the eviction once firmware has acknowledged the queue
    phase = "credit overrun: the eviction ends after the queue drains";
    drain_command_queue();
    owner = issue(3, block, OP_WRITEBACK, 2);
    wait_settled(owner);
    expect_first_reply(owner, 1'b0, "owner's WRITEBACK sent again");
    other = issue(9, block, OP_WRITEBACK, 4);
    wait_settled(other);
    read_after_eviction(block);
    check_status_idle();
  endtask

  // fw_rst_n with the queue full and beats past the credit on either side of it
  task automatic overrun_firmware_reset();
    Request stream[$];
    longint released;
    int resent;
    int guard;
    phase = "credit overrun: fw_rst_n with the command queue full";
    fill_command_queue();
    resent = resent_commands;
    overrun_stream(140, stream);
    wait_sampled(stream[30]);
    firmware_reset_assert();
    repeat (20) @(negedge fw_clk);
    firmware_reset_release();
    released = cycle;
    poll_status(cycle + 60);
    wait_replies(stream, phase);
    if (count_accepted(stream) != 0)
      fail($sformatf("%0d writebacks accepted with no command slot free", count_accepted(stream)));
    foreach (stream[i])
      if (stream[i].sampled == released + 1) begin
        note($sformatf("beat sampled at %0d, the first edge after fw_rst_n rose, retried %0d", released + 1,
                       stream[i].retries));
        expect_first_reply(stream[i], 1'b1, "WRITEBACK in the first cycle after fw_rst_n");
        reached("fw_rst_n: beat in the first cycle after it ends retried");
      end
    expect_command_free(0, "after fw_rst_n");

    // the queue sends its 64 unacknowledged commands again, which the command check holds to order
    guard = 0;
    while (resent_commands - resent < 64) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("%0d commands sent again after fw_rst_n, expected 64", resent_commands - resent));
        return;
      end
    end
    reached("fw_rst_n: every unacknowledged command sent again in order");
    drain_command_queue();
    wait_quiet();
    check_status_idle();
  endtask

  // rst_n with the queue full, with the firmware side running or held in reset across the clear
  task automatic overrun_core_reset(bit firmware_held);
    Request stream[$];
    Request beat;
    Request first;
    logic [31:0] status;
    int silent;
    if (firmware_held)
      phase = "credit overrun: rst_n inside fw_rst_n with the command queue full";
    else
      phase = "credit overrun: rst_n alone with the command queue full";
    fill_command_queue();
    overrun_stream(60, stream);
    wait_sampled(stream[20]);
    if (firmware_held) begin
      firmware_reset_assert();
      wait_cycles(10);
    end
    core_reset_assert();
    ring_overrun = 0;
    wait_cycles(30);

    // a beat in the first cycle after rst_n rises and more during the clear, none of them taken
    silent = silent_beats;
    beat = make_node_request(30, fresh_block(3, 0, 248), OP_WRITEBACK, 4'b0, 0);
    beat.resend = 1'b0;
    rq_current = beat;
    rq_valid = 1'b1;
    rq_data = beat.data;
    core_reset_release();
    overrun_stream(40, stream);
    wait_replies(stream, phase);
    note($sformatf("beat at the first edge after rst_n rose sampled at release + %0d, %0d beats without a reply",
                   beat.sampled - core_release_cycle, silent_beats - silent));
    if (beat.sampled != core_release_cycle + 1 || silent_beats - silent != 41)
      fail("beats before the end of the directory clear were not all sampled and left without a reply");
    reached("rst_n: beats from the first cycle after it until the clear ends get no reply");

    if (!firmware_held) begin
      // The first beat after rq_ready rises finds RESET alone in the queue. The windows are not yet
      // programmed again, so it writes an ERROR command.
      ring_fast_start = 1'b1;
      first = issue(21, fresh_block(0, 1, 248), OP_WRITEBACK, 2);
      wait_settled(first);
      note($sformatf("rq_ready rose at release + %0d, first beat sampled %0d edges later",
                     core_ready_edge - core_release_cycle, first.sampled - core_ready_edge));
      expect_first_reply(first, 1'b0, "first WRITEBACK after rq_ready rises");
      wait_cycles(60);
      expect_command_free(62, "with RESET and the first beat's ERROR in the queue");
      reached("rst_n: first beat after rq_ready rises accepted with 63 free");
    end else begin
      // the flush stays open after the clear, so no slot is free and rq_ready stays low
      wait_cycles(int'(core_release_cycle + 300 - cycle));
      program_standard_windows();
      apb_read(REG_STATUS, status);
      note($sformatf("STATUS %h after the clear with fw_rst_n held", status));
      if (status[0] !== 1'b1 || int'(status[14:8]) != 0 || rq_ready !== 1'b0)
        fail($sformatf("STATUS %h and rq_ready %0d after the clear with the flush open, expected clear done, 0 free, low",
                       status, rq_ready));
      reached("rst_n inside fw_rst_n: STATUS 0 free and rq_ready low after the clear");
      overrun_stream(30, stream);
      poll_status(cycle + 40);
      wait_replies(stream, phase);
      if (count_accepted(stream) != 0 || stream[0].retries == 0)
        fail("writebacks past the credit accepted, or not answered, while the flush is open");
      reached("rst_n inside fw_rst_n: writebacks past the credit retried");

      // the first beat after rq_ready rises, with RESET alone in the queue
      ring_fast_start = 1'b1;
      first = issue(22, fresh_block(0, 2, 248), OP_WRITEBACK, 2);
      wait_cycles(10);
      firmware_reset_release();
      wait_settled(first);
      note($sformatf("fw_rst_n released, rq_ready rose at release + %0d, first beat sampled %0d edges later",
                     core_ready_edge - core_release_cycle, first.sampled - core_ready_edge));
      expect_first_reply(first, 1'b0, "first WRITEBACK after rq_ready rises");
      wait_cycles(60);
      expect_command_free(63, "with RESET alone in the queue");
      reached("rst_n inside fw_rst_n: first beat after rq_ready rises accepted with 63 free");
    end
    ring_fast_start = 1'b0;
    if (!firmware_held)
      program_standard_windows();
    fw_pause = 1'b0;
    wait_core_ready();
    wait_quiet();
    check_status_idle();
  endtask

  localparam int GUARD_CASES = 28;
  localparam string GUARD_CASE_NAMES[GUARD_CASES] = '{
    "credited burst of seven accepted, 1 slot left",
    "1 free, no writeback ahead: accepted, STATUS then reads 0",
    "1 free, the writeback ahead took the last slot: retried",
    "acknowledgment among beats in every cycle: counted at n+1, not at n+2",
    "1 free, the writeback ahead wrote no command: retried",
    "1 free, the writeback ahead was retried by the guard: accepted",
    "none free: correct, local window",
    "none free: correct, remote window",
    "none free: directory parity error in the set",
    "none free: wrong lane parity",
    "none free: I/O window",
    "none free: firmware-only window",
    "none free: no window",
    "local reads accepted with no command slot free",
    "lane-3 writeback retried: the read snoops its owner",
    "entry waits while the guard retries its owner's writeback",
    "writeback sent again after the acknowledgments: accepted",
    "presetn: the first access after it reads the core's count",
    "EVICT takes its entry with no command slot free",
    "owner's writeback that the eviction waits for retried by the guard",
    "late-rule retry one place ahead counts for the guard",
    "fw_rst_n: beat in the first cycle after it ends retried",
    "fw_rst_n: every unacknowledged command sent again in order",
    "rst_n: beats from the first cycle after it until the clear ends get no reply",
    "rst_n: first beat after rq_ready rises accepted with 63 free",
    "rst_n inside fw_rst_n: STATUS 0 free and rq_ready low after the clear",
    "rst_n inside fw_rst_n: writebacks past the credit retried",
    "rst_n inside fw_rst_n: first beat after rq_ready rises accepted with 63 free"
  };

  // print every case with the times it was reached; a case never reached fails the run
  function automatic void report_guard_cases();
    foreach (guard_retries[kind])
      if (kind.substr(0, 8) == "none free")
        guard_cases[kind] += guard_retries[kind];
    foreach (guard_retries[kind])
      note($sformatf("guard retries, %s: %0d", kind, guard_retries[kind]));
    foreach (GUARD_CASE_NAMES[i])
      note($sformatf("case reached %0d times: %s", guard_cases.exists(GUARD_CASE_NAMES[i]) ?
                     guard_cases[GUARD_CASE_NAMES[i]] : 0, GUARD_CASE_NAMES[i]));
    note($sformatf("%0d beats past the credit, %0d beats before a clear ended, %0d STATUS readings among the beats, at most %0d free, %0d edges of rq_ready low with no slot free",
                   overrun_beats, silent_beats, status_reads, status_free_max, full_ready_low));
    foreach (GUARD_CASE_NAMES[i])
      if (!guard_cases.exists(GUARD_CASE_NAMES[i]) || guard_cases[GUARD_CASE_NAMES[i]] == 0)
        fail({"case not reached: ", GUARD_CASE_NAMES[i]});
    if (status_free_max > 64)
      fail($sformatf("STATUS read %0d free command entries", status_free_max));
  endfunction

  task automatic test_credit_overrun();
    // clear the directory first
    phase = "credit overrun start";
    if (core_ready_seen) begin
      core_reset_assert();
      wait_cycles(20);
      core_reset_release();
      program_standard_windows();
      wait_core_ready();
    end else
      start_up();

    // From here the ring stop breaks the credit handshake on purpose. It sends beats long after rq_ready
    // falls, so that the command queue fills to its last slot and the credit guard must act.
    note("the ring stop's beats break its credit handshake on purpose: beats are sent while rq_ready is low");
    overrun_watch = 1'b1;
    overrun_every_kind();
    overrun_late_rule();
    overrun_firmware_reset();
    overrun_core_reset(1'b0);
    overrun_core_reset(1'b1);
    overrun_watch = 1'b0;
    phase = "credit overrun cases";
    report_guard_cases();
  endtask

  // ------------------------------------------------------------------
  // Resets of one domain in mid-traffic
  // ------------------------------------------------------------------

  function automatic void random_pool(int sets);
    pool_clear();
    for (int i = 0; i < 48; i++)
      pool_add(fresh_block(i % 3 == 2 ? 1 : 0, i & 3, 20 + (i >> 2) % sets));
    for (int i = 0; i < 6; i++)
      pool_add(fresh_block(2, i & 3, 3));
    for (int i = 0; i < 8; i++)
      pool_add(fresh_block(3, i & 3, 4));
  endfunction

  task automatic test_reset_core();
    Request first;
    start_up();
    phase = "reset_core traffic";
    random_pool(12);
    fc_ready_percent = 30;
    gen_rate = 60;
    gen_enable = 1'b1;
    wait_cycles(700);

    // an APB write in progress when rst_n is asserted
    phase = "reset_core assert";
    fork
      begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        apb_access(1'b1, window_register(9, 0), 32'h0BAD_0BAD, 4'hF, rdata, error, aborted);
        if (!error)
          fail("APB write in progress at rst_n completed without pslverr");
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        @(negedge clk);
        stale_replies_on_reset = 2;
        gen_enable = 1'b0;
        core_reset_assert();
      end
    join
    begin
      logic [31:0] rdata;
      bit error;
      bit aborted;
      apb_access(1'b1, window_register(10, 0), 32'h0BAD_0BAD, 4'hF, rdata, error, aborted);
      if (!error)
        fail("APB write during rst_n completed without pslverr");
    end
    wait_cycles(40);

    // a request in the first cycle that the credit allows
    ring_fast_start = 1'b1;
    first = issue(4, fresh_block(5, 1, 7), OP_READ_SHARED, 0);
    core_reset_release();
    phase = "reset_core clear";
    for (int i = 0; i < 3; i++)
      apb_check(window_register(9 + i, 0));
    wait_settled(first, 4000);
    if (first.sampled > core_release_cycle + 300)
      fail($sformatf("first request after rst_n sampled %0d cycles after release", first.sampled - core_release_cycle));
    note($sformatf("first request after rst_n sampled %0d cycles after release", first.sampled - core_release_cycle));
    ring_fast_start = 1'b0;
    program_standard_windows();
    wait_core_ready();
    stale_replies_on_reset = 0;
    phase = "reset_core traffic after";
    random_pool(12);
    run_random(1200, 60);
    fc_ready_percent = 100;
    wait_quiet();
    check_status_idle();
    replay_behind_short_queue();
    apb_after_short_reset();
  endtask

  // A REPLAY that needs a command while fewer than 16 command entries are free stays at the head of the
  // reply queue. Nothing behind it can free a slot, so a core reset ends the wait.
  task automatic replay_behind_short_queue();
    logic [41:0] ways[$];
    logic [41:0] missing;
    logic [127:0] word;
    logic [31:0] status;
    Action waiting;
    int free_before;
    int fill;
    int seen;
    int guard;
    phase = "reset_core REPLAY behind a short command queue";
    fill_ways(0, 140, 4, 1, ways);
    wait_cycles(80);
    fw_pause = 1'b1;
    missing = fresh_block(0, 0, 140, 1);
    void'(issue(5, missing, OP_READ_EXCL, 2));
    guard = 0;
    while (live_action(missing) == null || live_action(missing).command_index < 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("the set-full read did not write its SET_FULL command");
        return;
      end
    end
    waiting = live_action(missing);
    wait_cycles(20);
    apb_read(REG_STATUS, status);
    free_before = int'(status[14:8]);

    // fill the command queue with unacknowledged writeback commands
    fill = free_before - 11;
    for (int i = 0; i < fill; i++)
      void'(issue(i % 32, fresh_block(3, i & 3, 150 + i), OP_WRITEBACK, 2 + i));
    wait_cycles(2);
    wait_ring_empty();
    wait_cycles(100);
    apb_read(REG_STATUS, status);
    if (int'(status[14:8]) != free_before - fill)
      fail($sformatf("STATUS shows %0d free command entries after %0d unacknowledged commands, expected %0d",
                     status[14:8], fill, free_before - fill));
    note($sformatf("%0d command entries free; REPLAY of entry %0d without an acknowledgment", status[14:8],
                   waiting.entry));

    // send a REPLAY whose set is still full
    seen = commands_seen;
    word = make_reply(RPL_REPLAY, 1'b0, 0, waiting.entry);
    word[87:81] = 7'(sequence_of(waiting.command_index));
    send_reply(word, cycle);
    check_ready_cause = 1'b0;
    wait_cycles(400);
    if (commands_seen != seen)
      fail($sformatf("%0d commands written after a REPLAY that needs one, with %0d command entries free",
                     commands_seen - seen, free_before - fill));
    apb_read(REG_STATUS, status);
    if (int'(status[14:8]) != free_before - fill)
      fail($sformatf("STATUS shows %0d free command entries while the REPLAY waits, expected %0d",
                     status[14:8], free_before - fill));
    check_ready_cause = 1'b1;

    // end the wait with a core reset
    work_q.delete();
    work_active = 1'b0;
    fw_pause = 1'b0;
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    program_standard_windows();
    wait_core_ready();
    wait_quiet();
    check_status_idle();
  endtask

  // APB writes after short core resets
  task automatic apb_after_short_reset();
    int lengths[3] = '{1, 3, 30};
    foreach (lengths[n])
      for (int offset = 0; offset <= 7; offset += 7) begin
        logic [31:0] rdata;
        logic [31:0] value;
        bit error;
        bit aborted;
        phase = $sformatf("reset_core APB %0d pclk edges after a %0d-cycle rst_n", offset + 1, lengths[n]);
        @(negedge clk);
        core_reset_assert();
        wait_cycles(lengths[n]);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release_cycle = cycle;
        note("rst_n released");

        // start the setup phase at the first pclk edge, or at the eighth, after rst_n rises
        repeat (offset) @(posedge pclk);
        value = 32'hA000_0000 + 32'(lengths[n] * 16 + offset);
        apb_access(1'b1, window_register(13, 0), value, 4'hF, rdata, error, aborted);
        note($sformatf("write with setup at pclk edge %0d after rst_n rises ended with pslverr %0d", offset + 1, error));
        if (offset >= 7 && error)
          fail($sformatf("APB write starting at pclk edge %0d after a %0d-cycle rst_n ended with pslverr",
                         offset + 1, lengths[n]));
        wait_bridge();
        wait_cycles(300);
        apb_read(window_register(13, 0), rdata);
        if (rdata !== (error ? 32'b0 : value))
          fail($sformatf("window register reads %h after a write that ended with pslverr %0d, expected %h", rdata,
                         error, error ? 32'b0 : value));
        program_standard_windows();
        wait_core_ready();
      end
    check_status_idle();
  endtask

  task automatic test_reset_fw();
    logic [41:0] victim;
    start_up();
    phase = "reset_fw traffic";
    random_pool(12);
    fc_ready_percent = 40;
    fw_done_without_ack = 1'b1;
    gen_rate = 60;
    gen_enable = 1'b1;
    wait_cycles(800);

    // pause new firmware work long enough that no action reply is in flight
    phase = "reset_fw assert";
    victim = fresh_block(0, 2, 250);
    obtain(17, victim, OP_READ_SHARED);
    obtain(18, victim, OP_READ_SHARED);
    hold_set(set_index(victim));
    wait_cycles(20);
    firmware_reset_assert();
    wait_cycles(120);
    fw_done_without_ack = 1'b0;

    // a reply offered in the first fw_clk cycle after the reset
    send_eviction(victim, 1'b0);
    @(negedge fw_clk);
    firmware_reset_release();
    phase = "reset_fw traffic after";
    wait_cycles(800);
    gen_enable = 1'b0;
    fc_ready_percent = 100;
    wait_quiet();
    check_status_idle();
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    start_up();
    phase = "reset_apb traffic";
    random_pool(12);
    gen_rate = 50;
    gen_enable = 1'b1;
    apb_write(window_register(12, 0), 32'h1111_2222);
    bridge_accesses = apb_accesses;

    // presetn in the middle of an access
    fork
      begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        apb_access(1'b1, window_register(12, 0), 32'h3333_4444, 4'hF, rdata, error, aborted);
        if (!aborted && error)
          fail("APB write ended with pslverr before presetn");
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    note("presetn asserted during an access");
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    note("presetn released");

    // an access in the first pclk cycle after the reset
    apb_read(window_register(12, 0), value);
    if (value !== 32'h1111_2222 && value !== 32'h3333_4444)
      fail($sformatf("window register reads %h after presetn, expected the old or the interrupted value", value));
    window_shadow[12][0] = value;
    for (int i = 0; i < 4; i++)
      for (int f = 1; f < 5; f += 2)
        apb_check(window_register(i, f));
    apb_write(window_register(12, 0), 32'h5555_6666);
    apb_check(window_register(12, 0));

    // no false access after an odd count
    if ((apb_accesses - bridge_accesses) % 2 == 0)
      apb_check(REG_ID);
    apb_write(REG_ERROR_STATUS, 32'hF);
    void'(issue(3, fresh_block(0, 1, 5), OP_READ_SHARED, 2, 4'b0001));
    wait_cycles(60);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_read(REG_ERROR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("ERROR_STATUS %h after presetn: the request-parity bit was cleared by a repeated write", value));
    apb_check(window_register(12, 0));
    wait_cycles(800);
    gen_enable = 1'b0;
    wait_quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Firmware paths
  // ------------------------------------------------------------------

  task automatic test_firmware();
    logic [41:0] blocks[$];
    logic [31:0] value;
    start_up();

    // firmware-only window
    phase = "firmware-only window";
    for (int i = 0; i < 40; i++) begin
      logic [41:0] block;
      block = fresh_block(3, i & 3, 7 + i);
      void'(issue(i % 32, block, i % 5 == 4 ? OP_WRITEBACK : (i & 1 ? OP_READ_SHARED : OP_READ_EXCL), 2 + 2 * i));
    end
    void'(issue(1, fresh_block(3, 0, 8), OP_UNKNOWN, 90));
    wait_quiet();

    // errors: no window, unknown opcode, I/O opcode outside an I/O window, coherent opcode in an I/O window
    phase = "firmware errors";
    void'(issue(2, fresh_block(5, 0, 3), OP_READ_SHARED, 2));
    void'(issue(3, fresh_block(6, 1, 3), OP_WRITEBACK, 3));
    void'(issue(4, fresh_block(0, 2, 3), OP_UNKNOWN, 4));
    void'(issue(5, fresh_block(1, 3, 3), OP_READ_IO, 5));
    void'(issue(6, fresh_block(0, 0, 4), OP_WRITE_IO, 6));
    void'(issue(7, fresh_block(2, 1, 4), OP_READ_SHARED, 7));
    void'(issue(8, fresh_block(2, 2, 4), OP_WRITEBACK, 8));
    void'(issue(9, fresh_block(2, 3, 4), OP_READ_IO, 9));
    void'(issue(10, fresh_block(2, 0, 5), OP_WRITE_IO, 10));
    wait_quiet();

    // request lane parity, each lane
    phase = "firmware parity";
    for (int lane = 0; lane < 4; lane++)
      void'(issue(11 + lane, fresh_block(0, lane, 6), lane == 3 ? OP_WRITEBACK : OP_READ_SHARED, 2 + lane,
                  4'(1 << lane)));
    void'(issue(15, fresh_block(0, 1, 6), OP_READ_EXCL, 8, 4'b1010));
    wait_quiet();
    check_status_idle();
    apb_write(REG_ERROR_STATUS, 32'h1);
    expect_error_parity = 1'b0;
    apb_read(REG_ERROR_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b1)
      fail($sformatf("ERROR_STATUS %h after clearing bit 0 alone", value));

    // set-full misses: an owned victim and a victim with three sharers
    phase = "firmware set-full";
    blocks.delete();
    fill_ways(1, 60, 4, 1, blocks);
    wait_cycles(80);
    obtain(20, fresh_block(0, 1, 60, 2), OP_READ_EXCL);
    for (int w = 0; w < 4; w++) begin
      logic [41:0] block;
      block = fresh_block(1, 2, 61, w);
      obtain(2 + w, block, OP_READ_SHARED);
      if (w == 1) begin
        obtain(9, block, OP_READ_SHARED);
        obtain(12, block, OP_READ_SHARED);
      end
    end
    wait_cycles(80);
    obtain(21, fresh_block(1, 2, 61, 1), OP_READ_SHARED);
    wait_quiet();

    // set-full victims in each bank, ways filled out of tag order
    for (int bank = 0; bank < 4; bank++) begin
      int victim;
      phase = $sformatf("firmware set-full victim in bank %0d", bank);
      for (int w = 0; w < 4; w++) begin
        logic [41:0] block;
        block = fresh_block(bank & 1, bank, 110 + bank, 3 - w);
        obtain(24 + w, block, w == 1 ? OP_READ_SHARED : OP_READ_EXCL);
        if (w == 1)
          obtain(29, block, OP_READ_SHARED);
      end
      wait_cycles(80);
      victim = (bank + 1) % 4;
      obtain(30, fresh_block(0, bank, 110 + bank, victim), bank == 2 ? OP_READ_SHARED : OP_READ_EXCL);
      wait_quiet();
    end

    // firmware-started evictions of shared, owned and absent blocks
    phase = "firmware evictions";
    begin
      logic [41:0] shared;
      logic [41:0] owned;
      shared = fresh_block(0, 3, 70);
      owned = fresh_block(1, 3, 71);
      obtain(4, shared, OP_READ_SHARED);
      obtain(6, shared, OP_READ_SHARED);
      obtain(8, owned, OP_READ_EXCL);
      firmware_evict(shared, 1'b0);
      firmware_evict(owned, 1'b0);
      firmware_evict(fresh_block(0, 3, 72), 1'b0);
      wait_quiet();
      obtain(10, shared, OP_READ_EXCL);
      obtain(11, owned, OP_READ_SHARED);
      wait_quiet();
    end

    // random traffic with slow firmware
    phase = "firmware random";
    random_pool(8);
    fc_ready_percent = 25;
    fw_delay_max = 40;
    parity_percent = 1;
    run_random(1500, 60);
    fc_ready_percent = 100;
    restore_knobs();
    wait_quiet();
    check_status_idle();

    // DIR_WRITE: an owned entry, a shared entry, and clearing a way
    phase = "firmware DIR_WRITE";
    begin
      logic [41:0] owned;
      logic [41:0] shared;
      int set;
      set = set_index(fresh_block(0, 0, 90));
      owned = fresh_block(0, 0, 90, 0);
      shared = fresh_block(1, 0, 90, 1);
      firmware_dir_write(set, 1, tag_of(owned), ST_M, 32'h0000_0080);
      firmware_dir_write(set, 2, tag_of(shared), ST_S, 32'h0000_0012);
      wait_quiet();
      set_node_state(7, owned, ST_M);
      set_node_state(1, shared, ST_S);
      set_node_state(4, shared, ST_S);
      obtain(3, owned, OP_READ_SHARED);
      obtain(2, shared, OP_READ_EXCL);
      wait_quiet();
      set_node_state(2, shared, ST_I);
      firmware_dir_write(set, 2, 29'b0, ST_I, 32'b0);
      wait_quiet();
      obtain(5, shared, OP_READ_SHARED);
      wait_quiet();
    end
    check_status_idle();

    // plant a parity error in each bank, then read the set
    for (int bank = 0; bank < 4; bank++) begin
      logic [41:0] planted;
      int set;
      phase = $sformatf("firmware planted directory parity error in bank %0d", bank);
      planted = fresh_block(0, bank, 95);
      set = set_index(planted);
      firmware_dir_write(set, 1 + (bank & 1), tag_of(planted), ST_S, 32'h0000_0010, 1'b1);
      wait_quiet();
      set_node_state(4, planted, ST_S);
      obtain(7, fresh_block(bank & 1, bank, 95), OP_READ_SHARED);
      firmware_dir_write(set, 1 + (bank & 1), 29'b0, ST_I, 32'b0);
      wait_quiet();
      set_node_state(4, planted, ST_I);
      obtain(8, planted, OP_READ_EXCL);
      wait_quiet();
    end
    check_status_idle();
    apb_write(REG_ERROR_STATUS, 32'h2);
    expect_error_directory_parity = 1'b0;
    check_status_idle();

    // one block for each tag bit in each bank, installed and then looked up again
    phase = "firmware tag bits";
    program_window(4, region_base(4), REGION_MASK, CLASS_LOCAL);
    program_window(5, region_base(6), REGION_MASK, CLASS_LOCAL);
    program_window(6, region_base(8), REGION_MASK, CLASS_LOCAL);
    wait_cycles(20);
    blocks.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int position = 0; position < 29; position++) begin
        logic [28:0] tag;
        tag = 29'b1 << position;
        if (position >= 25)
          tag[28:25] = position == 25 ? 4'd1 : (position == 26 ? 4'd6 : (position == 27 ? 4'd4 : 4'd8));
        blocks.push_back(block_from(tag, 240 + position / 4, bank));
      end
    foreach (blocks[i])
      void'(issue(1 + (i % 8), blocks[i], OP_READ_EXCL, 2 + i));
    wait_quiet();
    foreach (blocks[i])
      void'(issue(9 + (i % 8), blocks[i], OP_READ_SHARED, 2 + i));
    wait_quiet();
    for (int k = 4; k < 7; k++)
      apb_write(window_register(k, 4), 32'h0);
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Windows: all 16 programmed, first match wins
  // ------------------------------------------------------------------

  localparam logic [11:0] UNUSED_ADDRESSES[7] = '{12'h00C, 12'h020, 12'h0FC, 12'h114, 12'h2FC, 12'h300, 12'hFFC};

  task automatic test_windows();
    logic [31:0] value;
    start_up(1'b0);
    phase = "windows register fields";
    for (int i = 0; i < 16; i++)
      for (int f = 0; f < 5; f++)
        apb_write(window_register(i, f), 32'hFFFF_FFFF);
    for (int i = 0; i < 16; i++)
      for (int f = 0; f < 5; f++)
        apb_check(window_register(i, f));
    apb_write(window_register(9, 0), 32'h1234_5678, 4'b0101);
    apb_check(window_register(9, 0));
    apb_write(window_register(9, 4), 32'h0000_0002, 4'b0001);
    apb_check(window_register(9, 4));
    foreach (UNUSED_ADDRESSES[k]) begin
      apb_write(UNUSED_ADDRESSES[k], 32'hFFFF_FFFF);
      apb_check(UNUSED_ADDRESSES[k]);
    end
    apb_check(REG_ID);

    // program the 16 windows with overlaps
    phase = "windows priority";
    program_window(0, '0, '0, CLASS_FIRMWARE, 1'b0);
    program_window(1, region_base(1), REGION_MASK, CLASS_REMOTE);
    program_window(2, region_base(0), {4'hC, 38'b0}, CLASS_LOCAL);
    program_window(3, region_base(4), REGION_MASK, CLASS_IO);
    program_window(4, region_base(5), REGION_MASK, CLASS_FIRMWARE);
    program_window(5, region_base(2), REGION_MASK, CLASS_IO);
    for (int i = 6; i < 15; i++)
      program_window(i, region_base(i), REGION_MASK, (i * 3) % 4, i != 9);
    program_window(15, region_base(14), {4'hE, 38'b0}, CLASS_FIRMWARE);
    for (int i = 0; i < 16; i++)
      for (int f = 0; f < 5; f++)
        apb_check(window_register(i, f));
    wait_cycles(20);
    for (int region = 0; region < 16; region++)
      for (int k = 0; k < 4; k++) begin
        int opcode;
        opcode = k == 0 ? OP_READ_SHARED : (k == 1 ? OP_READ_IO : (k == 2 ? OP_WRITEBACK : OP_READ_EXCL));
        void'(issue((region + k) % 32, fresh_block(region, k, 20 + region), opcode, 2 + region * 4 + k));
      end
    wait_quiet();

    // move windows with no traffic in flight, then repeat
    phase = "windows reprogrammed";
    apb_write(window_register(2, 4), 32'h0000_0000);
    apb_write(window_register(0, 4), 32'h8000_0001);
    apb_write(window_register(0, 3), {22'b0, 10'h200});
    apb_write(window_register(0, 1), {22'b0, 10'h200});
    wait_cycles(20);
    for (int region = 0; region < 16; region++)
      for (int k = 0; k < 4; k++) begin
        int opcode;
        opcode = k == 0 ? OP_READ_SHARED : (k == 1 ? OP_WRITE_IO : (k == 2 ? OP_READ_EXCL : OP_UPGRADE));
        void'(issue((region * 3 + k) % 32, fresh_block(region, k, 60 + region), opcode, 2 + region * 4 + k));
      end
    wait_quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Random traffic with collisions on one block and one set
  // ------------------------------------------------------------------

  task automatic test_random(bit stress);
    logic [41:0] hot;
    start_up();
    phase = stress ? "stress" : "random";
    pool_clear();
    hot = fresh_block(0, 1, 33);
    for (int i = 0; i < 4; i++)
      pool_add(hot);
    for (int i = 0; i < 7; i++)
      pool_add(fresh_block(i & 1, 2, 77, i & 3));
    for (int i = 0; i < (stress ? 8 : 40); i++)
      pool_add(fresh_block(i % 3 == 2 ? 1 : 0, i & 3, 10 + (i >> 2)));
    for (int i = 0; i < 6; i++)
      pool_add(fresh_block(2, i & 3, 4));
    for (int i = 0; i < 6; i++)
      pool_add(fresh_block(3, i & 3, 5));
    for (int i = 0; i < 2; i++)
      pool_add(fresh_block(6, i & 3, 6));
    parity_percent = 1;
    ack_delay_max = stress ? 12 : 6;
    run_random(4000, stress ? 90 : 60);

    phase = stress ? "stress back-pressure" : "random back-pressure";
    sn_low_percent = 30;
    fc_ready_percent = 40;
    ack_delay_max = 20;
    fw_delay_max = 30;
    gen_enable = 1'b1;
    for (int i = 0; i < (stress ? 10 : 6); i++) begin
      wait_cycles(400);
      if (stress) begin
        logic [41:0] victim;
        victim = pool[$urandom_range(pool.size() - 1)];
        if (victim[41:38] < 2)
          firmware_evict(victim, 1'b0);
      end
    end
    gen_enable = 1'b0;
    restore_knobs();
    parity_percent = 1;
    phase = stress ? "stress tail" : "random tail";
    run_random(1500, 60);
    wait_quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Counterexamples of the protocol models
  // ------------------------------------------------------------------

  task automatic test_models();
    logic [41:0] blocks[$];
    start_up();

    // a read from the recorded owner waits for its late writeback
    phase = "models read from the recorded owner";
    begin
      logic [41:0] x;
      x = fresh_block(0, 0, 5);
      obtain(3, x, OP_READ_SHARED);
      wait_cycles(20);
      void'(issue(3, x, OP_WRITEBACK, 32));
      void'(issue(3, x, OP_READ_SHARED, 30));
      wait_quiet();
      obtain(4, x, OP_READ_SHARED);
      wait_quiet();
    end

    // a hit that forwarding removes becomes a miss
    phase = "models hit removed by forwarding";
    begin
      logic [41:0] x;
      x = fresh_block(0, 0, 6);
      obtain(1, x, OP_READ_SHARED);
      wait_cycles(20);
      void'(issue(1, x, OP_WRITEBACK, 10));
      void'(issue(2, x, OP_READ_SHARED, 12));
      wait_quiet();
    end

    // a REPLAY right behind its EVICT takes the freed way
    phase = "models REPLAY behind its EVICT";
    blocks.delete();
    fill_ways(0, 7, 4, 8, blocks);
    wait_cycles(80);
    obtain(0, fresh_block(0, 0, 7, 1), OP_READ_EXCL);
    wait_quiet();

    // fw_rst_n between the EVICT and the REPLAY: SET_FULL is sent again
    phase = "models fw_rst_n between EVICT and REPLAY";
    blocks.delete();
    fill_ways(0, 8, 4, 12, blocks);
    wait_cycles(80);
    replay_delay = 400;
    void'(issue(0, fresh_block(0, 0, 8, 2), OP_READ_EXCL, 2));
    wait_cycles(150);
    firmware_reset_assert();
    repeat (10) @(negedge fw_clk);
    firmware_reset_release();
    replay_delay = 0;
    wait_quiet();

    // fill a set through the update queue, in every slot of every bank. Each round adds nine updates to
    // the bank, so eight rounds put the younger of two queued updates in every slot.
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++) begin
        logic [41:0] ways[4];
        Request stream[$];
        int other;
        phase = $sformatf("models update queue forwarding, bank %0d round %0d", bank, i);
        other = (bank + 1) & 3;
        for (int w = 0; w < 4; w++) begin
          ways[w] = fresh_block(0, bank, 40 + i, w);
          obtain(4 + w, ways[w], OP_READ_EXCL);
        end
        obtain(6, ways[2], OP_WRITEBACK);
        wait_cycles(80);

        // send seven beats on consecutive edges, the third and sixth to another bank; the older update
        // is written in the gap at the sixth, and the last read misses in the set while the younger waits
        stream.delete();
        stream.push_back(issue(1, fresh_block(0, bank, 60 + i), OP_READ_EXCL, 2));
        stream.push_back(issue(2, fresh_block(0, bank, 40 + i, i & 1), OP_READ_EXCL, 3));
        stream.push_back(issue(8, fresh_block(0, other, 200 + i), OP_WRITEBACK, 4));
        stream.push_back(issue(9, fresh_block(0, bank, 200 + i), OP_WRITEBACK, 5));
        stream.push_back(issue(10, fresh_block(0, bank, 210 + i), OP_WRITEBACK, 6));
        stream.push_back(issue(11, fresh_block(0, other, 210 + i), OP_WRITEBACK, 7));
        stream.push_back(issue(3, fresh_block(0, bank, 40 + i, 2), OP_READ_EXCL, 8));
        wait_cycles(2);
        wait_ring_empty();
        for (int k = 1; k < stream.size(); k++)
          if (stream[k].sampled != stream[0].sampled + k)
            note($sformatf("beat %0d of the stream sampled at %0d, not on consecutive edges", k, stream[k].sampled));
        wait_quiet();
      end

    // message order to one node
    phase = "models message order to one node";
    begin
      logic [41:0] x;
      x = fresh_block(0, 0, 9);
      obtain(1, x, OP_READ_SHARED);
      obtain(0, x, OP_READ_SHARED);
      wait_cycles(10);
      obtain(1, x, OP_READ_EXCL);
      wait_quiet();
    end

    // the owner's writeback one to seven cycles behind its own read of the block
    for (int gap = 1; gap <= 7; gap++) begin
      logic [41:0] x;
      phase = $sformatf("models writeback %0d cycles behind the owner's read", gap);
      x = fresh_block(0, 0, 10 + gap);
      obtain(5, x, gap & 1 ? OP_READ_SHARED : OP_READ_EXCL);
      wait_cycles(10);
      void'(issue(5, x, OP_WRITEBACK, 2 + gap));
      void'(issue(5, x, gap & 2 ? OP_READ_EXCL : OP_READ_SHARED, 2));
      wait_quiet();
      obtain(6, x, OP_READ_SHARED);
      wait_quiet();
    end
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Late writeback rule (ECO revision)
  // ------------------------------------------------------------------

  // owners' writebacks that joined a firmware eviction
  Action joined_eviction[$];
  longint joined_edge[$];
  longint joined_previous[$];
  int late_retries = 0;

  function automatic bit eviction_holds(Action a, int node);
    foreach (a.snoop_dest[i])
      if (a.snoop_dest[i] == node)
        return 1'b1;
    return 1'b0;
  endfunction

  // other evictions that may retire in the same cycle, each moving the end one edge later
  function automatic int evictions_beside(Action a);
    int count;
    count = 0;
    foreach (live[i])
      if (live[i] != a && live[i].kind == ACT_EVICT)
        count++;
    foreach (recent_retired[i])
      if (recent_retired[i] != a && recent_retired[i].kind == ACT_EVICT)
        count++;
    return count;
  endfunction

  // Last sample edge at which a writeback still hits a finished eviction: the edge before its last
  // acknowledgment, or the edge after the owner's writeback that joined it, whichever is later.
  function automatic longint eviction_hit_until(Action a);
    longint acknowledged;
    acknowledged = a.last_event_edge;
    foreach (joined_eviction[i])
      if (joined_eviction[i] == a) begin
        if (a.last_event_edge == joined_edge[i] + 3)
          acknowledged = joined_previous[i];
        return acknowledged - 1 > joined_edge[i] + 1 ? acknowledged - 1 : joined_edge[i] + 1;
      end
    return acknowledged - 1;
  endfunction

  // An EVICT of a way without sharers holds an entry for at most 3 edges and sends nothing, so the bench keeps
  // it as an eviction already retired, from the earliest X3 edge to the latest edge at which a request's X3 can
  // still meet it. Taken at p from E+4 on, it enters D1 at d from p+1 on, and writebacks sampled at d and d+1
  // meet it, so none sampled before E+5 does. Behind an empty reply queue p is E+5 at the latest, and while the
  // ring stop keeps its credit and a PAT entry is free d is p+9 at the latest, so none sampled after E+15 does.
  // The queue counts as empty when the last reply crossed more than 64 edges earlier, which is the bench's
  // limit for a firmware action to pass X3. Otherwise that limit ends the window.
  function automatic void empty_eviction(logic [41:0] block, longint at, longint crossing, longint previous);
    Action a;
    int free_min;
    int free_max;
    longint last;
    pat_bounds(at, free_min, free_max);
    last = crossing + 64;
    if (at > previous + 64 && free_min > 0 && ring_overrun == 0)
      last = crossing + 15;
    a = new();
    a.kind = ACT_EVICT;
    a.block = block;
    a.final_known = 1'b1;
    a.alloc_edge = crossing + 7;
    a.last_event_edge = a.alloc_edge;
    retire(a, last + 3);
    note($sformatf("EVICT of %h finds no sharers, so a writeback of it sampled from edge %0d to %0d may be retried",
                   block, crossing + 5, last));
  endfunction

  // 2 the rule must retry a writeback sampled at n, 1 it may, 0 it must not
  function automatic int late_rule_state(Request r, longint n, int route);
    Action a;
    longint last_hit;
    if (route != ROUTE_COHERENT)
      return 0;
    if (lazy_pending && r.block == lazy_block)
      return 1;
    a = live_action(r.block);
    if (a == null)
      foreach (recent_retired[i])
        if (recent_retired[i].block == r.block)
          a = recent_retired[i];
    if (a == null || a.kind != ACT_EVICT || eviction_holds(a, r.node))
      return 0;

    // An eviction that holds no node sends nothing, so only its window bounds it. A writeback sampled two
    // edges before the eviction's X3 edge meets it.
    if (a.snoop_dest.size() == 0)
      return n + 2 >= a.alloc_edge && n + 3 <= a.final_edge + evictions_beside(a) ? 1 : 0;

    // An eviction not yet seen past its X3 edge may or may not hit. So may one that a DONE ends,
    // because the ports do not fix when the reply crosses from fw_clk.
    if (a.entry < 0)
      return 1;
    if (!a.retired && a.waiting())
      return 2;
    if (a.handed)
      return 1;
    last_hit = eviction_hit_until(a);
    if (n <= last_hit)
      return 2;
    return n <= last_hit + evictions_beside(a) ? 1 : 0;
  endfunction

  // check a writeback's reply against the rule; 1 when it was retried
  function automatic bit late_writeback_retried(Request r, longint n, bit retry, int route);
    int state;
    Action a;
    state = late_rule_state(r, n, route);
    if (retry) begin
      if (state == 0)
        fail($sformatf("WRITEBACK from node %0d tid %h sampled at %0d %s was retried outside the late writeback rule",
                       r.node, r.tid, n, r.past_credit ? "past the credit, whose bank's update queue cannot be full," :
                       "within the credit"));
      late_retries++;
      r.retries++;
      if (r.retries > 3000)
        fail($sformatf("WRITEBACK from node %0d tid %h block %h retried 3000 times", r.node, r.tid, r.block));
      if (r.resend) begin
        r.due = cycle + $urandom_range(12, 1);
        ring_q.push_back(r);
      end else
        node_settled(r);
      return 1'b1;
    end
    if (state == 2)
      fail($sformatf("WRITEBACK from node %0d tid %h sampled at %0d accepted while an eviction of %h that does not hold the node is pending",
                     r.node, r.tid, n, r.block));

    // note an owner's writeback that joins its eviction
    a = live_action(r.block);
    if (route == ROUTE_COHERENT && a != null && a.kind == ACT_EVICT && a.wait_from == r.node && !a.data_by_ack &&
        !a.data_by_writeback) begin
      joined_eviction.push_back(a);
      joined_edge.push_back(n);
      joined_previous.push_back(a.last_event_edge);
    end
    return 1'b0;
  endfunction

  // firmware-evict a block and wait until its snoops are out and acknowledgments not held are in
  task automatic start_eviction(logic [41:0] block, output Action eviction);
    int guard;
    firmware_evict(block, 1'b0);
    eviction = null;
    guard = 0;
    while (eviction == null || eviction.entry < 0 || eviction.snoops_sent < eviction.snoop_type.size() ||
           hold_count[set_index(block)] != 0) begin
      @(negedge clk);
      eviction = live_action(block);
      if (eviction != null && eviction.kind != ACT_EVICT)
        eviction = null;
      guard++;
      if (guard > 2000) begin
        fail($sformatf("eviction of %h sent no snoop", block));
        return;
      end
    end
    wait_cycles(12);
    note($sformatf("eviction of %h holds entry %0d, %0d acknowledgments outstanding", block, eviction.entry,
                   eviction.acks_pending));
  endtask

  // first edge that sampled a beat, then wait until its reply has been checked
  task automatic wait_first_sample(Request r, output longint sampled);
    int guard;
    guard = 0;
    sampled = -1;
    while (r.sampled == 0) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail($sformatf("writeback of node %0d was never sampled", r.node));
        return;
      end
    end
    sampled = r.sampled;
    wait_cycles(6);
  endtask

  task automatic expect_first_reply(Request r, bit retried, string what);
    string outcome;
    if ((r.retries != 0) == retried && r.accepted != retried)
      return;
    outcome = "accepted";
    if (r.retries != 0)
      outcome = "retried";
    fail($sformatf("%s from node %0d was %s at its first sample, expected the opposite", what, r.node, outcome));
  endtask

  // the block must be free once the eviction has ended
  task automatic read_after_eviction(logic [41:0] block);
    wait_quiet();
    obtain(5, block, OP_READ_SHARED);
    if (node_state(5, block) != ST_E)
      fail($sformatf("read of %h after its eviction ends in state %0d, expected E", block, node_state(5, block)));
    wait_quiet();
  endtask

  // a writeback retried while the eviction holds node 3's acknowledgment, accepted once it is released
  task automatic late_retried_until_end(logic [41:0] block, int node);
    Request writeback;
    longint sampled;
    writeback = issue(node, block, OP_WRITEBACK, 2);
    wait_first_sample(writeback, sampled);
    expect_first_reply(writeback, 1'b1, "WRITEBACK during the eviction");
    wait_cycles(60);
    if (writeback.accepted || writeback.retries < 2)
      fail($sformatf("WRITEBACK from node %0d accepted, or retried only %0d times, while the eviction waits",
                     node, writeback.retries));
    ack_hold[3] = 1'b0;
    wait_settled(writeback);
    note($sformatf("WRITEBACK from node %0d retried %0d times, then accepted at edge %0d", node,
                   writeback.retries, writeback.sampled));
    if (!writeback.accepted)
      fail($sformatf("WRITEBACK from node %0d not accepted after the eviction ended", node));
  endtask

  // a non-holder's writeback sampled offset edges after the eviction's last acknowledgment
  task automatic late_acknowledgment_boundary(int offset);
    logic [41:0] block;
    Action eviction;
    Request writeback;
    longint sampled;
    phase = $sformatf("late rule writeback at offset %0d from the last acknowledgment", offset);
    block = fresh_block(offset & 1, 2, 170 + offset + 2);
    obtain(3, block, OP_READ_EXCL);
    ack_hold[3] = 1'b1;
    start_eviction(block, eviction);

    // line the beat up with the acknowledgment
    if (offset < 0) begin
      writeback = issue(9, block, OP_WRITEBACK, 2);
      wait_cycles(-offset);
      ack_hold[3] = 1'b0;
    end else begin
      ack_hold[3] = 1'b0;
      writeback = issue(9, block, OP_WRITEBACK, 2 + offset);
    end
    wait_first_sample(writeback, sampled);
    note($sformatf("acknowledgment at edge %0d, writeback sampled at %0d", eviction.last_event_edge, sampled));
    if (sampled - eviction.last_event_edge != offset)
      fail($sformatf("writeback sampled %0d edges after the acknowledgment, the case needs %0d",
                     sampled - eviction.last_event_edge, offset));
    expect_first_reply(writeback, offset < 0, "WRITEBACK at the end of the eviction");
    read_after_eviction(block);
  endtask

  // a non-holder's writeback gap edges behind the owner's writeback that ends the eviction
  task automatic late_owner_boundary(int gap);
    logic [41:0] block;
    Action eviction;
    Request owner;
    Request other;
    longint sampled;
    phase = $sformatf("late rule writeback at offset %0d from the owner's", gap);
    block = fresh_block(gap & 1, 1, 180 + gap);
    obtain(3, block, OP_READ_EXCL);

    // the owner has dropped its copy and its writeback is still to come
    set_node_state(3, block, ST_I);
    start_eviction(block, eviction);
    if (eviction.wait_from != 3 || eviction.acks_pending != 0 || !eviction.waiting())
      fail($sformatf("eviction of %h does not wait for node 3's data alone", block));
    owner = issue(3, block, OP_WRITEBACK, 2);
    other = issue(9, block, OP_WRITEBACK, 2 + gap);
    wait_first_sample(other, sampled);
    note($sformatf("owner's writeback sampled at %0d, the other at %0d", owner.sampled, sampled));
    if (sampled - owner.sampled != gap)
      fail($sformatf("writebacks sampled %0d edges apart, the case needs %0d", sampled - owner.sampled, gap));
    expect_first_reply(owner, 1'b0, "owner's WRITEBACK");
    expect_first_reply(other, gap <= 1, "WRITEBACK behind the owner's");
    read_after_eviction(block);
  endtask

  task automatic test_late_rule();
    logic [41:0] block;
    Action eviction;
    Request writeback;
    Request sharer;
    longint sampled;
    int seen;
    if (!core_ready_seen)
      start_up();

    // a non-holder during an owned block's eviction
    phase = "late rule writeback during an eviction";
    block = fresh_block(0, 0, 160);
    obtain(3, block, OP_READ_EXCL);
    ack_hold[3] = 1'b1;
    start_eviction(block, eviction);
    late_retried_until_end(block, 9);
    read_after_eviction(block);

    // sharers' eviction: a holder, a non-holder, and wrong parity in lanes 3 and 0
    phase = "late rule writebacks during a sharers' eviction";
    block = fresh_block(1, 3, 161);
    obtain(4, block, OP_READ_SHARED);
    obtain(6, block, OP_READ_SHARED);
    ack_hold[4] = 1'b1;
    ack_hold[6] = 1'b1;
    start_eviction(block, eviction);
    seen = parity_commands_seen;
    writeback = issue(9, block, OP_WRITEBACK, 2);
    sharer = issue(4, block, OP_WRITEBACK, 3);
    void'(issue(11, block, OP_WRITEBACK, 4, 4'b1000));
    void'(issue(12, block, OP_WRITEBACK, 5, 4'b0001));
    wait_first_sample(writeback, sampled);
    wait_cycles(6);
    expect_first_reply(writeback, 1'b1, "non-holder's WRITEBACK");
    expect_first_reply(sharer, 1'b0, "sharer's WRITEBACK");
    wait_parity_command(seen + 2);
    if (last_parity_command[17] !== 1'b0)
      fail("PARITY command of a writeback names the sharers' eviction");
    wait_cycles(40);
    if (writeback.accepted)
      fail("non-holder's WRITEBACK accepted while the sharers' eviction waits");
    ack_hold[4] = 1'b0;
    ack_hold[6] = 1'b0;
    wait_settled(writeback);
    note($sformatf("non-holder's WRITEBACK retried %0d times", writeback.retries));
    read_after_eviction(block);

    // an eviction handed to firmware by a parity writeback still retries
    phase = "late rule eviction handed over by a parity writeback";
    block = fresh_block(0, 1, 162);
    obtain(3, block, OP_READ_EXCL);
    ack_hold[3] = 1'b1;
    start_eviction(block, eviction);
    fw_pause = 1'b1;
    seen = parity_commands_seen;
    void'(issue(9, block, OP_WRITEBACK, 2, 4'b0010));
    wait_parity_command(seen + 1);
    if (last_parity_command[17] !== 1'b1 || !eviction.handed)
      fail("the parity writeback did not hand the eviction to firmware");
    writeback = issue(10, block, OP_WRITEBACK, 2);
    wait_first_sample(writeback, sampled);
    expect_first_reply(writeback, 1'b1, "WRITEBACK during the handed eviction");
    wait_cycles(40);
    fw_pause = 1'b0;
    late_retried_until_end(block, 12);
    wait_settled(writeback);
    read_after_eviction(block);

    // the eviction's end, at the last acknowledgment and at the owner's writeback
    for (int offset = -2; offset <= 1; offset++)
      late_acknowledgment_boundary(offset);
    for (int gap = 1; gap <= 3; gap++)
      late_owner_boundary(gap);

    // I/O, firmware-only and no window write a command and are accepted
    foreach (REGIONS_WITHOUT_FREE[i]) begin
      int region;
      region = REGIONS_WITHOUT_FREE[i];
      phase = $sformatf("late rule writeback during an eviction in region %0d, class %0d", region,
                        window_class_of(region_base(region)));
      block = fresh_block(region, region & 3, 163);
      firmware_dir_write(set_index(block), 2, tag_of(block), ST_M, 32'h0000_0080);
      wait_quiet();
      set_node_state(7, block, ST_M);
      ack_hold[7] = 1'b1;
      start_eviction(block, eviction);
      seen = commands_seen;
      writeback = issue(9, block, OP_WRITEBACK, 2);
      wait_first_sample(writeback, sampled);
      expect_first_reply(writeback, 1'b0, "WRITEBACK outside a coherent window");
      ack_hold[7] = 1'b0;
      wait_quiet();
      if (commands_seen == seen)
        fail("WRITEBACK outside a coherent window wrote no command");
    end
    check_status_idle();

    // fw_rst_n leaves the eviction pending
    phase = "late rule fw_rst_n during the eviction";
    block = fresh_block(1, 0, 164);
    obtain(3, block, OP_READ_EXCL);
    ack_hold[3] = 1'b1;
    start_eviction(block, eviction);
    firmware_reset_assert();
    repeat (12) @(negedge fw_clk);
    firmware_reset_release();
    late_retried_until_end(block, 9);
    read_after_eviction(block);

    // rst_n clears the eviction
    phase = "late rule rst_n during the eviction";
    block = fresh_block(0, 2, 165);
    obtain(3, block, OP_READ_EXCL);
    ack_hold[3] = 1'b1;
    start_eviction(block, eviction);
    writeback = issue(9, block, OP_WRITEBACK, 2);
    wait_first_sample(writeback, sampled);
    expect_first_reply(writeback, 1'b1, "WRITEBACK before rst_n");
    core_reset_assert();
    ack_hold[3] = 1'b0;
    wait_cycles(30);
    core_reset_release();
    program_standard_windows();
    wait_core_ready();
    writeback = issue(9, block, OP_WRITEBACK, 2);
    wait_first_sample(writeback, sampled);
    expect_first_reply(writeback, 1'b0, "WRITEBACK after rst_n");
    read_after_eviction(block);
    note($sformatf("%0d writebacks retried under the late writeback rule", late_retries));
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Reply path: a firmware-started action that waits at the head of the reply queue
  // ------------------------------------------------------------------

  int reply_path_reached = 0;

  // Node 1's read waits on SET_FULL behind 47 unfinished REQUEST commands. Firmware then sends EVICT and a
  // REPLAY that acknowledges SET_FULL, while two writebacks and node 2's read of the set are sampled from
  // offset edges after the EVICT was handed over.
  task automatic reply_path_case(int offset);
    logic [41:0] ways[4];
    logic [41:0] missing;
    logic [127:0] word;
    logic [31:0] status;
    Request read;
    Request writebacks[$];
    Action waiting;
    work_t taken;
    longint evict_edge;
    string outcome;
    int seen;
    int guard;
    int delay;

    // clear the directory, so that SET_FULL is command 1
    phase = $sformatf("reply path, offset %0d: core reset", offset);
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    program_standard_windows();
    wait_core_ready();

    // four owners fill set 77 of bank 0
    phase = $sformatf("reply path, offset %0d: set 77 full", offset);
    for (int w = 0; w < 4; w++) begin
      ways[w] = fresh_block(0, 0, 77, w);
      obtain(10 + w, ways[w], OP_READ_SHARED);
    end
    wait_cycles(80);

    // node 1 misses with tag bits 1:0 = 0, and firmware holds its SET_FULL
    fw_pause = 1'b1;
    missing = fresh_block(0, 0, 77, 0);
    read = issue(1, missing, OP_READ_SHARED, 2);
    guard = 0;
    while (live_action(missing) == null || live_action(missing).command_index < 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("node 1's read did not write its SET_FULL command");
        return;
      end
    end
    waiting = live_action(missing);
    if (waiting.kind != ACT_SET_FULL)
      fail("node 1's read of the full set is not waiting for firmware");

    // 47 firmware-only writebacks on consecutive edges, read by firmware and left unfinished
    for (int i = 0; i < 47; i++)
      writebacks.push_back(issue(3 + i % 29, fresh_block(3, i & 3, 100 + (i >> 2)), OP_WRITEBACK, 2 + i));
    wait_cycles(2);
    wait_ring_empty();
    foreach (writebacks[i])
      if (writebacks[i].sampled != writebacks[0].sampled + i)
        fail($sformatf("writeback %0d sampled %0d edges after the first", i, writebacks[i].sampled - writebacks[0].sampled));
    guard = 0;
    while (expected_q.size() != 0 || command_rx_data.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("firmware did not read the 47 REQUEST commands");
        return;
      end
    end
    wait_cycles(40);
    note($sformatf("SET_FULL is command %0d, the writebacks' REQUEST commands %0d to %0d",
                   sequence_of(waiting.command_index), sequence_of(waiting.command_index + 1),
                   sequence_of(command_next - 1)));
    expect_command_free(16, "with SET_FULL and 47 REQUEST commands unfinished");

    // firmware evicts the victim and replays node 1's entry, acknowledging SET_FULL
    phase = $sformatf("reply path, offset %0d: EVICT and REPLAY", offset);
    void'(take_work(waiting.command_index, taken));
    seen = replies_applied;
    send_eviction(ways[0], 1'b0);
    word = make_reply(RPL_REPLAY, 1'b1, sequence_of(waiting.command_index), waiting.entry);
    word[87:81] = 7'(sequence_of(waiting.command_index));
    send_reply(word, cycle, 1'b1);
    head_action_waiting = 1'b1;
    guard = 0;
    while (replies_applied == seen) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail("the EVICT did not reach the slice");
        return;
      end
    end
    evict_edge = last_reply_edge;

    // two writebacks from offset edges after the EVICT was handed over, then node 2's read of the set
    delay = int'(evict_edge + offset - cycle);
    if (delay < 2) begin
      fail($sformatf("offset %0d is too early for the bench to place the writebacks", offset));
      return;
    end
    writebacks.delete();
    writebacks.push_back(issue(20, fresh_block(3, 0, 120), OP_WRITEBACK, delay));
    writebacks.push_back(issue(21, fresh_block(3, 1, 120), OP_WRITEBACK, delay + 1));
    race_read = issue(2, fresh_block(0, 0, 77, 2), OP_READ_SHARED, delay + 2);
    guard = 0;
    while (race_read.retries == 0 && !race_read.accepted) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail("node 2's read got no reply");
        return;
      end
    end
    wait_cycles(30);
    apb_read(REG_STATUS, status);
    outcome = "retried";
    if (race_read.accepted)
      outcome = "accepted";
    note($sformatf("EVICT handed over at edge %0d, writebacks sampled at %0d and %0d, node 2's read at %0d and %s; %0d command entries free",
                   evict_edge, writebacks[0].sampled, writebacks[1].sampled, race_read.sampled, outcome, status[14:8]));
    if (race_read.accepted && replay_found_full && !deferred_replay_open) begin
      reply_path_reached++;
      note("node 2's read took the way that the EVICT freed, so the REPLAY needs SET_FULL with fewer than 16 entries free");
    end

    // firmware finishes the 49 REQUEST commands with ACKs, which must free the slots that the REPLAY waits for
    phase = $sformatf("reply path, offset %0d: firmware acknowledges every REQUEST", offset);
    fw_pause = 1'b0;
    guard = 0;
    while (work_q.size() != 0 || work_active || reply_q.size() != 0 || fr_busy) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("firmware did not hand over its ACKs");
        return;
      end
    end
    guard = 0;
    while (!read.settled) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        apb_read(REG_STATUS, status);
        fail($sformatf("node 1's READ_SHARED has no answer 2000 cycles after firmware acknowledged every REQUEST; STATUS shows %0d command entries free",
                       status[14:8]));
        return;
      end
    end
    note($sformatf("node 1's read finished in state %0d", node_state(1, missing)));
    wait_quiet();
    head_action_waiting = 1'b0;
    race_read = null;
  endtask

  localparam int REPLY_OFFSETS[5] = '{4, 6, 8, 10, 12};

  task automatic test_reply_path();
    int offset;
    if (!core_ready_seen)
      start_up();
    if ($value$plusargs("reply_offset=%d", offset))
      reply_path_case(offset);
    else
      foreach (REPLY_OFFSETS[i])
        if (!failed)
          reply_path_case(REPLY_OFFSETS[i]);
    phase = "reply path cases";
    note($sformatf("%0d cases in which the REPLAY found the set full behind the racing read", reply_path_reached));
    if (reply_path_reached == 0)
      fail("case not reached: the REPLAY never found the set full behind node 2's read");
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Reply path timing: the edges of a firmware reply, counted from E
  // ------------------------------------------------------------------

  longint clk_edge_ps = 0;
  longint clk_period_ps = 0;
  longint reply_transfer_ps[$];
  bit reply_transfer_watch = 1'b0;
  int timing_phase_ps = 0;

  // port values driven from each edge
  bit timing_watch = 1'b0;
  bit ready_driven[longint];
  longint fw_done_edge = -1;

  // checks made
  int timing_entries = 0;
  int timing_holds = 0;
  int timing_acknowledgments = 0;
  int timing_messages = 0;
  int timing_falls = 0;
  int timing_empty_evictions = 0;
  int timing_phases = 0;

  // read $realtime into a real first, because the simulator takes it as a whole number inside an expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint fw_period_ps();
    return 2 * longint'(fw_half_ns * 1000.0);
  endfunction

  always @(posedge clk) begin
    clk_period_ps = now_ps() - clk_edge_ps;
    clk_edge_ps = now_ps();
  end

  // read between edges, so each value is the one driven from edge cycle
  always @(negedge clk)
    if (timing_watch) begin
      ready_driven[cycle] = rq_ready === 1'b1;
      if (fw_done_edge < 0 && sn_valid === 1'b1 && int'(sn_data[3:0]) == MSG_FW_DONE)
        fw_done_edge = cycle;
    end

  // first edge from which rq_ready was driven low, and the first after it driven high again, or -1
  function automatic void ready_fall_rise(longint from, output longint fall, output longint rise);
    fall = -1;
    rise = -1;
    for (longint k = from; k <= cycle; k++)
      if (ready_driven.exists(k)) begin
        if (fall < 0 && !ready_driven[k])
          fall = k;
        else if (fall >= 0 && rise < 0 && ready_driven[k])
          rise = k;
      end
  endfunction

  // first clk edge later than time t, counted from edge index at time at
  function automatic longint edge_later(longint t, longint index, longint at);
    while (at > t) begin
      index--;
      at -= clk_period_ps;
    end
    while (at <= t) begin
      index++;
      at += clk_period_ps;
    end
    return index;
  endfunction

  // first clk edge later than time t; call between edges, where cycle and clk_edge_ps agree
  function automatic longint edge_after(longint t);
    return edge_later(t, cycle, clk_edge_ps);
  endfunction

  // Hand the replies to fr_* at consecutive fw_clk edges, the first at an edge T for which T plus one fw_clk
  // period lies timing_phase_ps after a clk edge, and give each reply's E.
  task automatic send_timed(logic [127:0] words[$], output longint crossing[$]);
    longint rise;
    longint planned;
    longint slip;
    longint measured;
    int guard;
    crossing.delete();
    guard = 0;
    while (fr_busy || reply_q.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail("the reply writer did not become idle");
        return;
      end
    end

    // The writer takes a reply queued after fw_clk edge R at R plus one period plus the slip and transfers it one
    // period later, so the slip sets the phase of the first transfer.
    @(posedge fw_clk);
    rise = now_ps();
    #0.01;
    slip = (longint'(timing_phase_ps) - (rise + 3 * fw_period_ps() - clk_edge_ps)) % clk_period_ps;
    if (slip < 0)
      slip += clk_period_ps;
    fw_clk_slip_ns = real'(slip) / 1000.0;
    planned = rise + 2 * fw_period_ps() + slip;
    reply_transfer_ps.delete();
    reply_transfer_watch = 1'b1;
    foreach (words[i])
      send_reply(words[i], cycle);

    // wait for every transfer
    guard = 0;
    while (reply_transfer_ps.size() < words.size()) begin
      @(negedge clk);
      guard++;
      if (guard > 100) begin
        fail("the timed replies were not taken from fr_*");
        return;
      end
    end
    reply_transfer_watch = 1'b0;
    measured = (reply_transfer_ps[0] + fw_period_ps() - clk_edge_ps) % clk_period_ps;
    if (measured < 0)
      measured += clk_period_ps;
    if (reply_transfer_ps[0] != planned || measured != timing_phase_ps % clk_period_ps)
      fail($sformatf("first timed reply transferred at %0d ps, %0d ps after a clk edge plus one fw_clk period; planned at %0d ps, %0d ps after",
                     reply_transfer_ps[0], measured, planned, timing_phase_ps % clk_period_ps));
    foreach (reply_transfer_ps[i])
      crossing.push_back(edge_after(reply_transfer_ps[i] + fw_period_ps()));
  endtask

  function automatic string reply_outcome(Request r);
    return r.accepted ? "accepted" : "retried";
  endfunction

  // An EVICT that enters D1 at edge d takes the D1 slot of a ring request sampled at d-1 (S2), so every
  // request sampled at d-2 or earlier reaches X3 ahead of it and every one sampled at d or later behind it. A
  // writeback of the evicted block from a node that the eviction does not hold is therefore accepted when
  // sampled at low-2 and retried under the late writeback rule when sampled at high, exactly when the EVICT
  // entered D1 between low and high.
  task automatic probe_entry(logic [41:0] block, longint low, longint high, longint crossing, string row);
    Request ahead;
    Request behind;
    string outcome;
    ahead = issue(20, block, OP_WRITEBACK, int'(low - 2 - cycle));
    ahead.once = 1'b1;
    behind = issue(21, block, OP_WRITEBACK, int'(high - cycle));
    behind.once = 1'b1;
    wait_settled(ahead, 400);
    wait_settled(behind, 400);
    if (ahead.sampled != low - 2 || behind.sampled != high) begin
      fail($sformatf("%s: probe writebacks sampled at %0d and %0d, the case needs %0d and %0d", row, ahead.sampled,
                     behind.sampled, low - 2, high));
      return;
    end
    timing_entries++;
    if (ahead.accepted && behind.retries != 0) begin
      outcome = "";
      if (high != low)
        outcome = $sformatf(" or E+%0d", high - crossing);
      note($sformatf("%s: E at %0d, EVICT entered D1 at E+%0d%s", row, crossing, low - crossing, outcome));
      return;
    end
    if (!ahead.accepted)
      outcome = $sformatf("at edge %0d (E+%0d) or earlier", low - 2, low - 2 - crossing);
    else
      outcome = $sformatf("later than edge %0d (E+%0d)", high, high - crossing);
    fail($sformatf("%s: the EVICT entered D1 %s, expected from E+%0d to E+%0d; E at edge %0d, first reply on fr_* at %0d ps, writeback sampled at %0d %s, at %0d %s",
                   row, outcome, low - crossing, high - crossing, crossing, reply_transfer_ps[0], ahead.sampled,
                   reply_outcome(ahead), behind.sampled, reply_outcome(behind)));
  endtask

  // A writeback of a block whose way has no sharers meets the EVICT's entry when sampled at d or d+1, where d
  // is the EVICT's D1 edge, and is retried because the eviction holds no node. The entry retires without a
  // message, so one sampled from d+2 on is accepted. probe_entry pins d with its beats at d-2 and d.
  task automatic probe_empty_eviction(logic [41:0] block, longint entry, longint crossing, string row);
    int offsets[4] = '{1, 2, 3, 12};
    Request later[4];
    int commands;
    int messages;
    commands = commands_seen;
    messages = messages_seen;
    foreach (offsets[i]) begin
      later[i] = issue(22 + i, block, OP_WRITEBACK, int'(entry + offsets[i] - cycle));
      later[i].once = 1'b1;
    end
    probe_entry(block, entry, entry, crossing, row);
    foreach (later[i])
      wait_settled(later[i], 400);
    wait_cycles(16);
    if (failed)
      return;
    timing_empty_evictions++;

    // check each later beat against its edge
    foreach (later[i]) begin
      string expected;
      expected = offsets[i] < 2 ? "retried" : "accepted";
      if (later[i].sampled != entry + offsets[i])
        fail($sformatf("%s: writeback sampled at %0d, the case needs %0d (d+%0d)", row, later[i].sampled,
                       entry + offsets[i], offsets[i]));
      else if (reply_outcome(later[i]) != expected)
        fail($sformatf("%s: writeback from node %0d sampled at %0d (d+%0d, E+%0d) %s, expected %s; E at edge %0d, EVICT entered D1 at d = %0d (E+%0d)",
                       row, later[i].node, later[i].sampled, offsets[i], later[i].sampled - crossing,
                       reply_outcome(later[i]), expected, crossing, entry, entry - crossing));
    end
    if (commands_seen != commands || messages_seen != messages)
      fail($sformatf("%s: %0d commands and %0d messages from the eviction and its writebacks, expected none", row,
                     commands_seen - commands, messages_seen - messages));
    if (failed)
      return;
    note($sformatf("%s: writebacks at d and d+1 retried, at d+2, d+3 and d+12 accepted, no command or message", row));
  endtask

  // Send the lead replies and an EVICT of a block that node 4 owns, and check the EVICT's entry. Alone on an
  // idle ring it is taken at E+4 and enters at p+1. Behind a lead it is taken at lo, the later of E+take for
  // the first reply and E+4 for the EVICT, and a probe beat at lo leaves P0 empty only at lo+1, so it enters
  // at lo+2. Each of these may come one edge later. With empty_state set, a DIR_WRITE leaves the block in that
  // state with no sharers instead.
  task automatic timing_evict(logic [127:0] lead[$], int take, string row, output longint crossing,
                              input bit idle_ring = 1'b0, input int empty_state = -1);
    logic [41:0] block;
    logic [127:0] words[$];
    longint crossings[$];
    longint first;
    crossing = -1;
    block = fresh_block(0, 2, 220);
    if (empty_state < 0) begin
      obtain(4, block, OP_READ_EXCL);
      ack_hold[4] = 1'b1;
    end else begin
      firmware_dir_write(set_index(block), 3, tag_of(block), empty_state, 32'b0);
      wait_quiet();
    end
    words = lead;
    words.push_back(eviction_reply(block, 1'b0));
    ready_driven.delete();
    fw_done_edge = -1;
    timing_watch = 1'b1;
    send_timed(words, crossings);
    if (failed)
      return;
    crossing = crossings[0];
    if (idle_ring)
      probe_entry(block, crossing + 5, crossing + 6, crossing, row);
    else begin
      first = crossing + take;
      if (crossings[crossings.size() - 1] + 4 > first)
        first = crossings[crossings.size() - 1] + 4;
      if (empty_state < 0)
        probe_entry(block, first + 2, first + 2, crossing, row);
      else
        probe_empty_eviction(block, first + 2, crossing, row);
      if (lead.size() != 0)
        timing_holds++;
    end
    timing_watch = 1'b0;
  endtask

  // A DONE is taken at E+4 and its message enters the port's buffer 4 edges later, so it is driven no earlier.
  task automatic check_done_message(longint crossing, string row);
    timing_messages++;
    if (fw_done_edge < 0)
      fail($sformatf("%s: no FW_DONE on sn_*", row));
    else if (fw_done_edge < crossing + 8)
      fail($sformatf("%s: FW_DONE driven from edge %0d (E+%0d), before the DONE's message can enter the buffer at E+8",
                     row, fw_done_edge, fw_done_edge - crossing));
    else
      note($sformatf("%s: FW_DONE driven from E+%0d", row, fw_done_edge - crossing));
  endtask

  // Send one action while the ring stop offers a beat at every edge that its credit allows. From the action's
  // first edge f (p+1, or p+3 for a REPLAY) the wait reaches 4 at f+3, rq_ready falls at f+4, the last credited
  // beat is sampled at f+6 and the action enters D1 at f+8. rq_ready stays low until the action has entered,
  // and as a flop loaded from that state it is high again from the edge after the entry at the latest.
  task automatic busy_ring_entry(logic [127:0] word, int first, bit probe, logic [41:0] block, string row);
    Request beats[$];
    logic [127:0] words[$];
    longint crossings[$];
    longint crossing;
    longint start;
    longint fall;
    longint rise;
    longint expected;
    words.push_back(word);
    ready_driven.delete();
    timing_watch = 1'b1;
    send_timed(words, crossings);
    if (failed)
      return;
    crossing = crossings[0];
    start = cycle + 2;
    for (int i = 0; i < 20; i++) begin
      logic [41:0] target;
      target = block;
      if (!probe)
        target = fresh_block(0, i & 3, 200 + i);
      beats.push_back(issue(5 + i, target, OP_WRITEBACK, 2 + i));
      beats[i].once = 1'b1;
    end
    foreach (beats[i])
      wait_settled(beats[i], 400);
    timing_watch = 1'b0;

    // fall and rise of rq_ready
    ready_fall_rise(start, fall, rise);
    if (fall < 0 || rise < 0) begin
      fail($sformatf("%s: rq_ready did not fall and rise again (E at %0d, fall %0d, rise %0d)", row, crossing, fall, rise));
      return;
    end
    timing_falls++;
    timing_entries++;
    expected = crossing + 4 + first + 4;
    if (fall < expected || fall > expected + 1)
      fail($sformatf("%s: rq_ready low from edge %0d (E+%0d), expected at E+%0d or E+%0d; E at edge %0d, reply on fr_* at %0d ps",
                     row, fall, fall - crossing, expected - crossing, expected + 1 - crossing, crossing,
                     reply_transfer_ps[0]));

    // the ring stop keeps P0 busy up to its last credited beat and starts again when its copy allows
    foreach (beats[i]) begin
      if (beats[i].sampled != start + i && beats[i].sampled <= fall + 2)
        fail($sformatf("%s: beat %0d sampled at %0d, the ring stop should have sent it at %0d", row, i,
                       beats[i].sampled, start + i));
      if (beats[i].sampled > fall + 2 && beats[i].sampled < rise + 3)
        fail($sformatf("%s: beat %0d sampled at %0d, past the ring stop's credit", row, i, beats[i].sampled));
    end

    // entry from f+8 on, at f+8 at the latest with p at E+4, one edge later allowed
    expected = crossing + 4 + first + 8;
    if (rise < fall + 4 || rise > expected + 2)
      fail($sformatf("%s: rq_ready high again from edge %0d (E+%0d), so the action entered D1 by then; expected entry from the empty P0 slot at E+%0d to E+%0d, and rq_ready high by E+%0d",
                     row, rise, rise - crossing, fall + 4 - crossing, expected + 1 - crossing, expected + 2 - crossing));

    // a probe beat ahead of the EVICT is accepted, one behind it retried
    if (probe)
      foreach (beats[i])
        if ((beats[i].sampled <= fall + 2) != beats[i].accepted)
          fail($sformatf("%s: writeback sampled at %0d (E+%0d) %s, rq_ready low from E+%0d to E+%0d", row,
                         beats[i].sampled, beats[i].sampled - crossing, reply_outcome(beats[i]),
                         fall - crossing, rise - crossing));
    note($sformatf("%s: E at %0d, rq_ready low from E+%0d to E+%0d, so the action entered D1 from E+%0d to E+%0d",
                   row, crossing, fall - crossing, rise - crossing, fall + 4 - crossing, rise - crossing));
  endtask

  // With 57 commands unacknowledged, 7 slots are free and rq_ready is low. An ACK of the oldest is read at
  // E+2 and moves its acknowledgment at E+4. The free count that STATUS shows rises to 8 at E+5, and rq_ready
  // is a flop loaded from that count (Command-queue thresholds in the specification), so it is high again from
  // E+6, or E+7.
  task automatic timing_acknowledgment();
    logic [127:0] words[$];
    longint crossings[$];
    longint crossing;
    longint rise;
    int first;
    int guard;
    work_t taken;
    first = command_next;
    for (int i = 0; i < 57; i++)
      void'(issue(5 + i % 27, fresh_block(3, i & 3, 130 + (i >> 2)), OP_WRITEBACK, 2 + i));
    wait_cycles(2);
    wait_ring_empty();
    guard = 0;
    while (expected_q.size() != 0 || command_rx_data.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("firmware did not read the 57 REQUEST commands");
        return;
      end
    end
    wait_cycles(20);
    expect_command_free(7, "with 57 REQUEST commands unacknowledged");

    // acknowledge the oldest one alone
    void'(take_work(first, taken));
    words.push_back(make_reply(RPL_ACK, 1'b1, sequence_of(first), 0));
    ready_driven.delete();
    timing_watch = 1'b1;
    send_timed(words, crossings);
    if (failed)
      return;
    crossing = crossings[0];
    wait_cycles(16);
    timing_watch = 1'b0;
    rise = -1;
    for (longint k = crossing; k <= crossing + 10; k++)
      if (rise < 0 && ready_driven.exists(k) && ready_driven[k])
        rise = k;
    timing_acknowledgments++;
    if (rise < crossing + 6 || rise > crossing + 7)
      fail($sformatf("ACK of the oldest command with 7 slots free: rq_ready high from edge %0d (E+%0d), expected E+6 or E+7; E at edge %0d, reply on fr_* at %0d ps",
                     rise, rise - crossing, crossing, reply_transfer_ps[0]));
    else
      note($sformatf("ACK of the oldest command: E at %0d, rq_ready high from E+%0d", crossing, rise - crossing));
    expect_command_free(8, "after the ACK");
  endtask

  function automatic logic [127:0] done_reply(int entry, int number, bit acknowledge);
    logic [127:0] word;
    word = make_reply(RPL_DONE, acknowledge, number, entry);
    word[65:62] = 4'(MSG_FW_DONE);
    word[80:66] = 15'($urandom);
    word[87:81] = 7'(number);
    return word;
  endfunction

  function automatic logic [127:0] dropped_replay(int entry, int number);
    logic [127:0] word;
    word = make_reply(RPL_REPLAY, 1'b0, 0, entry);
    word[87:81] = 7'(number);
    return word;
  endfunction

  // take the firmware agent's command with this index off its queue, so that the test answers it instead
  function automatic bit take_work(int index, output work_t item);
    foreach (work_q[i])
      if (work_q[i].index == index) begin
        item = work_q[i];
        work_q.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // wait until the live action of a block has written its command, and take that command from the firmware agent
  task automatic await_command(logic [41:0] block, string missing, output Action action, output work_t item,
                               output bit taken);
    int guard;
    guard = 0;
    taken = 1'b0;
    action = null;
    while (!taken) begin
      @(negedge clk);
      action = live_action(block);
      if (action != null && action.command_index >= 0)
        taken = take_work(action.command_index, item);
      guard++;
      if (guard > 400) begin
        fail(missing);
        taken = 1'b0;
        return;
      end
    end
  endtask

  // a firmware-only read whose entry waits for firmware, with its command kept from the firmware agent
  task automatic firmware_entry(int node, output Action action, output work_t item);
    logic [41:0] block;
    bit taken;
    block = fresh_block(3, 1, 250);
    void'(issue(node, block, OP_READ_SHARED));
    await_command(block, "no REQUEST command for the firmware-only read", action, item, taken);
  endtask

  // node 1's read of a full set waits on SET_FULL, and the victim is already evicted, so a REPLAY takes its way
  task automatic waiting_set_full(int set, output work_t item, output logic [41:0] victim);
    logic [41:0] ways[4];
    logic [41:0] missing;
    Action waiting;
    int guard;
    bit taken;
    for (int w = 0; w < 4; w++) begin
      ways[w] = fresh_block(0, 1, set, w);
      obtain(10 + w, ways[w], OP_READ_SHARED);
    end
    wait_cycles(80);
    missing = fresh_block(0, 1, set, 0);
    void'(issue(1, missing, OP_READ_SHARED));
    await_command(missing, "node 1's read of the full set wrote no SET_FULL", waiting, item, taken);
    if (!taken)
      return;
    if (waiting.kind != ACT_SET_FULL)
      fail("node 1's read of the full set is not waiting for firmware");

    // evict the victim and wait until it has retired
    victim = ways[0];
    send_eviction(victim, 1'b0);
    wait_cycles(20);
    guard = 0;
    while (live_action(victim) != null || fw_pending.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail("the victim's eviction did not finish");
        return;
      end
    end
  endtask

  // node 3's block is evicted, and a writeback with wrong parity in lane 1 hands the eviction to firmware
  task automatic handed_eviction(output int entry, output int number);
    logic [41:0] block;
    Action eviction;
    int seen;
    bit found;
    block = fresh_block(0, 3, 225);
    obtain(3, block, OP_READ_EXCL);
    ack_hold[3] = 1'b1;
    fw_pause = 1'b0;
    start_eviction(block, eviction);
    fw_pause = 1'b1;
    seen = parity_commands_seen;
    void'(issue(9, block, OP_WRITEBACK, 2, 4'b0010));
    wait_parity_command(seen + 1);
    if (last_parity_command[17] !== 1'b1 || eviction == null || !eviction.handed)
      fail("the parity writeback did not hand the eviction to firmware");
    entry = int'(last_parity_command[16:11]);
    found = 1'b0;
    foreach (work_q[i])
      if (int'(work_q[i].command[3:0]) == CMD_PARITY && work_q[i].command[17]) begin
        number = sequence_of(work_q[i].index);
        work_q.delete(i);
        found = 1'b1;
        break;
      end
    if (!found)
      fail("the PARITY command that names the eviction did not reach firmware");
  endtask

  // release every held acknowledgment and let firmware finish what is left
  task automatic timing_case_done();
    for (int k = 0; k < 32; k++)
      ack_hold[k] = 1'b0;
    fw_pause = 1'b0;
    wait_quiet();
    fw_pause = 1'b1;
  endtask

  // every case at one phase of fw_clk against clk
  task automatic reply_timing_cases(int offset);
    logic [127:0] lead[$];
    logic [41:0] block;
    logic [41:0] victim;
    Action action;
    work_t item;
    longint crossing;
    int entry;
    int number;
    string name;
    timing_phase_ps = offset;
    fw_pause = 1'b1;

    // acknowledgment
    phase = $sformatf("reply timing, phase %0d ps: ACK", offset);
    timing_acknowledgment();
    timing_case_done();

    // EVICT alone
    phase = $sformatf("reply timing, phase %0d ps: EVICT", offset);
    lead.delete();
    timing_evict(lead, 4, "EVICT behind a beat at E+4", crossing);
    timing_case_done();
    timing_evict(lead, 4, "EVICT on an idle ring", crossing, 1'b1);
    timing_case_done();

    // EVICT of a way that a DIR_WRITE left without sharers
    phase = $sformatf("reply timing, phase %0d ps: EVICT without sharers", offset);
    timing_evict(lead, 4, "EVICT of an S way without sharers", crossing, 1'b0, ST_S);
    timing_case_done();
    timing_evict(lead, 4, "EVICT of an M way without sharers", crossing, 1'b0, ST_M);
    timing_case_done();

    // actions ahead of the EVICT
    phase = $sformatf("reply timing, phase %0d ps: DIR_WRITE", offset);
    lead.delete();
    lead.push_back(dir_write_reply(set_index(fresh_block(0, 0, 231)), 3, 29'b0, ST_I, 32'b0));
    timing_evict(lead, 8, "EVICT behind a DIR_WRITE that entered D1 at E+5", crossing);
    timing_case_done();
    phase = $sformatf("reply timing, phase %0d ps: REPLAY", offset);
    waiting_set_full(160 + 2 * timing_phases, item, victim);
    lead.delete();
    lead.push_back(set_full_replay(item, victim));
    timing_evict(lead, 10, "EVICT behind a REPLAY that entered D1 at E+7", crossing);
    timing_case_done();

    // DONE on an idle message port, alone and with an ACK behind it
    phase = $sformatf("reply timing, phase %0d ps: DONE", offset);
    for (int acknowledge = 0; acknowledge < 2; acknowledge++) begin
      firmware_entry(6, action, item);
      lead.delete();
      lead.push_back(done_reply(action.entry, sequence_of(item.index), 1'b1));
      name = "EVICT behind a DONE";
      if (acknowledge == 1) begin
        lead.push_back(make_reply(RPL_ACK, 1'b0, 0, 0));
        name = "EVICT behind a DONE and an ACK";
      end
      timing_evict(lead, 9 + acknowledge, name, crossing);
      check_done_message(crossing, name);
      timing_case_done();
    end

    // DONE of a firmware eviction
    phase = $sformatf("reply timing, phase %0d ps: DONE of an eviction", offset);
    handed_eviction(entry, number);
    lead.delete();
    lead.push_back(done_reply(entry, number, 1'b1));
    timing_evict(lead, 7, "EVICT behind the DONE of a firmware eviction", crossing);
    timing_case_done();

    // dropped DONE and REPLAY, for a free entry and for an entry that waits for another command
    phase = $sformatf("reply timing, phase %0d ps: dropped replies", offset);
    lead.delete();
    lead.push_back(done_reply(pat_depth - 1, 5, 1'b0));
    timing_evict(lead, 6, "EVICT behind a DONE for a free entry", crossing);
    timing_case_done();
    lead.delete();
    lead.push_back(dropped_replay(pat_depth - 1, 5));
    timing_evict(lead, 6, "EVICT behind a REPLAY for a free entry", crossing);
    timing_case_done();
    for (int kind = 0; kind < 2; kind++) begin
      firmware_entry(7, action, item);
      lead.delete();
      if (kind == 0)
        lead.push_back(done_reply(action.entry, sequence_of(item.index + 1), 1'b0));
      else
        lead.push_back(dropped_replay(action.entry, sequence_of(item.index + 1)));
      name = kind == 0 ? "EVICT behind a DONE for another command" : "EVICT behind a REPLAY for another command";
      timing_evict(lead, 7, name, crossing);
      work_q.push_back(item);
      timing_case_done();
    end

    // latest entries on a busy ring
    phase = $sformatf("reply timing, phase %0d ps: busy ring", offset);
    block = fresh_block(0, 2, 220);
    obtain(4, block, OP_READ_EXCL);
    ack_hold[4] = 1'b1;
    busy_ring_entry(eviction_reply(block, 1'b0), 1, 1'b1, block, "EVICT on a busy ring");
    timing_case_done();
    busy_ring_entry(dir_write_reply(set_index(fresh_block(0, 0, 231)), 3, 29'b0, ST_I, 32'b0), 1, 1'b0, '0,
                    "DIR_WRITE on a busy ring");
    timing_case_done();
    waiting_set_full(161 + 2 * timing_phases, item, victim);
    busy_ring_entry(set_full_replay(item, victim), 3, 1'b0, '0, "REPLAY on a busy ring");
    timing_case_done();
    fw_pause = 1'b0;
    timing_phases++;
  endtask

  // Phases of T plus one fw_clk period after a clk edge, in ps. At 0, 554, 558 and 1108 an fw_clk edge near the
  // crossing falls on a clk edge, and the others lie between.
  localparam int REPLY_PHASES[8] = '{0, 280, 554, 556, 558, 830, 1108, 1110};

  task automatic test_reply_timing();
    int phase_ps;
    if (!core_ready_seen)
      start_up();
    if ($value$plusargs("reply_phase_ps=%d", phase_ps))
      reply_timing_cases(phase_ps);
    else
      foreach (REPLY_PHASES[i])
        if (!failed)
          reply_timing_cases(REPLY_PHASES[i]);
    phase = "reply timing cases";
    note($sformatf("%0d action entries, %0d head holds, %0d evictions without sharers, %0d acknowledgment edges, %0d DONE messages and %0d rq_ready falls checked at %0d fw_clk phases",
                   timing_entries, timing_holds, timing_empty_evictions, timing_acknowledgments, timing_messages,
                   timing_falls, timing_phases));
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // An EVICT that waits for a PAT entry
  // ------------------------------------------------------------------

  logic [41:0] freed_block;
  longint freed_grant_edge = -1;

  // read between edges, so the edge is the one that drives the grant
  always @(negedge clk)
    if (timing_watch && freed_grant_edge < 0 && sn_valid === 1'b1 && is_grant(int'(sn_data[3:0])) &&
        sn_data[77:36] == freed_block)
      freed_grant_edge = cycle;

  // wait until every request has its reply and its action has sent its snoops
  task automatic wait_accepted_snooped(Request reads[$], string what);
    int guard;
    guard = 0;
    foreach (reads[k])
      while (!reads[k].accepted || live_action(reads[k].block) == null ||
             live_action(reads[k].block).snoops_sent < live_action(reads[k].block).snoop_type.size()) begin
        @(negedge clk);
        guard++;
        if (guard > 3000) begin
          fail({what, " did not all take their PAT entries"});
          return;
        end
      end
  endtask

  // Reads that wait for held acknowledgments fill the PAT and two evictions take the reserve (S5 in Stalls and
  // bypasses), so a third EVICT waits at the head for an entry. Each cycle of that wait sets its count back to
  // zero (S2), so rq_ready stays high on an idle ring and while P0 holds writebacks and reads that S5 retries.
  // A read's grant then frees an entry under the same busy ring. The entry counts as free from the edge after
  // the grant is read out, 2 edges before it is driven on an idle port (Messages), so a count from zero lowers
  // rq_ready at the grant's edge plus 3 at the earliest.
  task automatic test_evict_wait();
    logic [41:0] held[$];
    logic [41:0] reserve[2];
    logic [41:0] evicted;
    logic [127:0] words[$];
    longint crossings[$];
    longint crossing;
    longint start;
    longint fall;
    longint rise;
    logic [31:0] status;
    Request reads[$];
    Request beats[$];
    Action freed;
    Action eviction;
    int banks[3] = '{0, 1, 3};
    int phase_ps;
    int guard;
    if (!core_ready_seen)
      start_up();

    // take the default knobs: the grant+3 bound below needs an idle message port (Messages)
    restore_knobs();
    timing_phase_ps = 0;
    if ($value$plusargs("reply_phase_ps=%d", phase_ps))
      timing_phase_ps = phase_ps;

    // owners: node 25 for the read freed later, node 20 for the other reads, 22 and 23 for the evictions
    phase = "EVICT wait: owners";
    for (int k = 0; k < pat_depth - 2; k++) begin
      held.push_back(fresh_block(k & 1, k & 3, 184 + (k >> 2)));
      void'(issue(k == 0 ? 25 : 20, held[k], OP_READ_EXCL, 2 + k));
    end
    reserve[0] = fresh_block(0, 0, 183);
    reserve[1] = fresh_block(1, 1, 183);
    evicted = fresh_block(0, 2, 183);
    void'(issue(22, reserve[0], OP_READ_EXCL, pat_depth + 2));
    void'(issue(22, reserve[1], OP_READ_EXCL, pat_depth + 3));
    void'(issue(23, evicted, OP_READ_EXCL, pat_depth + 4));
    wait_quiet();

    // fill every entry below the reserve with a read that waits for its owner's acknowledgment
    phase = "EVICT wait: PAT filled";
    ack_hold[20] = 1'b1;
    ack_hold[22] = 1'b1;
    ack_hold[23] = 1'b1;
    ack_hold[25] = 1'b1;
    foreach (held[k])
      reads.push_back(issue(1 + k % 16, held[k], OP_READ_SHARED, 2 + k));
    wait_accepted_snooped(reads, "the reads of the owned blocks");
    if (failed)
      return;
    freed = live_action(held[0]);
    freed_block = held[0];

    // take the reserve with two evictions
    phase = "EVICT wait: reserve taken";
    send_eviction(reserve[0], 1'b0);
    send_eviction(reserve[1], 1'b0);
    guard = 0;
    foreach (reserve[v])
      while (live_action(reserve[v]) == null || live_action(reserve[v]).entry < 0) begin
        @(negedge clk);
        guard++;
        if (guard > 400) begin
          fail($sformatf("eviction of %h did not take a reserved PAT entry", reserve[v]));
          return;
        end
      end
    apb_read(REG_STATUS, status);
    if (int'(status[6:1]) != 0) begin
      fail($sformatf("STATUS shows %0d free PAT entries with %0d reads and 2 evictions pending, expected 0",
                     status[6:1], pat_depth - 2));
      return;
    end
    note($sformatf("PAT full: %0d reads, evictions in entries %0d and %0d, node %0d's read in entry %0d",
                   pat_depth - 2, live_action(reserve[0]).entry, live_action(reserve[1]).entry, reads[0].node,
                   freed.entry));

    // a third EVICT waits at the head, first on an idle ring
    phase = "EVICT wait: idle ring";
    words.push_back(eviction_reply(evicted, 1'b0));
    ready_driven.delete();
    freed_grant_edge = -1;
    timing_watch = 1'b1;
    send_timed(words, crossings);
    if (failed)
      return;
    crossing = crossings[0];
    start = crossing + 24;
    if (start < cycle + 4) begin
      fail($sformatf("EVICT crossed at edge %0d, too late for the beats planned from edge %0d", crossing, start));
      return;
    end

    // then under one beat an edge: writebacks of the evicted block from nodes that do not hold it, reads that
    // S5 retries, and writebacks of blocks that no node owns, away from the evicted block's bank
    for (int i = 0; i < 64; i++) begin
      Request beat;
      logic [41:0] block;
      block = fresh_block(0, banks[i % 3], 192 + (i >> 3));
      if (i % 4 == 0)
        beat = issue(i / 4, evicted, OP_WRITEBACK, int'(start + i - cycle));
      else
        beat = issue(26 + i % 6, block, i % 4 == 2 ? OP_READ_SHARED : OP_WRITEBACK, int'(start + i - cycle));
      beat.once = 1'b1;
      beats.push_back(beat);
    end

    // rq_ready high on the idle ring (S2)
    while (cycle < start + 1)
      @(negedge clk);
    for (longint k = crossing; k < start; k++)
      if (!ready_driven[k]) begin
        fail($sformatf("rq_ready low from edge %0d (E+%0d) while the EVICT waited for a PAT entry on an idle ring; E at edge %0d",
                       k, k - crossing, crossing));
        return;
      end

    // free node 25's read while P0 stays busy
    phase = "EVICT wait: busy ring";
    while (cycle < start + 20)
      @(negedge clk);
    phase = "EVICT wait: entry freed";
    ack_hold[25] = 1'b0;
    foreach (beats[i])
      wait_settled(beats[i], 400);
    wait_cycles(8);
    timing_watch = 1'b0;
    if (failed)
      return;

    // fall and rise of rq_ready
    ready_fall_rise(crossing, fall, rise);
    if (freed_grant_edge < 0) begin
      fail($sformatf("no grant for node %0d's read of %h after its acknowledgment was released", reads[0].node,
                     held[0]));
      return;
    end
    if (fall >= 0 && fall < freed_grant_edge + 3) begin
      fail($sformatf({"rq_ready low from edge %0d, %0d edges after P0 first held a beat and %0d after the freed ",
                      "entry's grant was driven; an EVICT that waits for a PAT entry counts no wait, so rq_ready ",
                      "falls at the grant's edge plus 3 at the earliest"},
                     fall, fall - start, fall - freed_grant_edge));
      return;
    end
    if (fall < 0 || rise < 0) begin
      fail($sformatf("rq_ready did not fall and rise again after the freed entry's grant at edge %0d (fall %0d, rise %0d)",
                     freed_grant_edge, fall, rise));
      return;
    end

    // the ring stop keeps P0 busy up to its last credited beat and starts again when its copy allows
    foreach (beats[i]) begin
      if (beats[i].sampled != start + i && beats[i].sampled <= fall + 2)
        fail($sformatf("beat %0d sampled at %0d, the ring stop should have sent it at %0d", i, beats[i].sampled,
                       start + i));
      if (beats[i].sampled > fall + 2 && beats[i].sampled < rise + 3)
        fail($sformatf("beat %0d sampled at %0d, past the ring stop's credit", i, beats[i].sampled));
    end

    // P0 is empty at fall+3, so the EVICT enters at fall+4 and rq_ready is high from the edge after (Reply path
    // timing)
    if (rise != fall + 5)
      fail($sformatf({"rq_ready low from edge %0d to %0d, high again at fall+%0d; the last credited beat at fall+2 ",
                      "leaves P0 empty for the EVICT at fall+4, so rq_ready is high from fall+5"},
                     fall, rise - 1, rise - fall));

    // writebacks ahead of the EVICT are accepted, those behind it are retried (Late writeback rule)
    for (int i = 0; i < 64; i += 4)
      if ((beats[i].sampled <= fall + 2) != beats[i].accepted)
        fail($sformatf("writeback of the evicted block from node %0d sampled at %0d %s, the EVICT entered D1 at %0d",
                       beats[i].node, beats[i].sampled, reply_outcome(beats[i]), fall + 4));

    // the EVICT takes the freed entry, the only one free
    eviction = live_action(evicted);
    if (eviction == null || eviction.kind != ACT_EVICT || eviction.entry != freed.entry)
      fail($sformatf("the EVICT's first message names entry %0d, expected the freed entry %0d",
                     eviction == null ? -1 : eviction.entry, freed.entry));
    if (failed)
      return;
    note($sformatf("E at %0d, beats from %0d, grant of the freed entry driven from %0d, rq_ready low from grant+%0d to grant+%0d, EVICT in entry %0d",
                   crossing, start, freed_grant_edge, fall - freed_grant_edge, rise - freed_grant_edge, eviction.entry));

    // release every acknowledgment
    phase = "EVICT wait: drain";
    for (int k = 0; k < 32; k++)
      ack_hold[k] = 1'b0;
    wait_quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Two core resets in quick succession
  // ------------------------------------------------------------------

  bit stale_done_watch = 1'b0;
  int stale_done_node = 0;

  always @(posedge clk)
    if (!failed && stale_done_watch && sn_valid === 1'b1 && int'(sn_data[3:0]) == MSG_FW_DONE &&
        int'(sn_data[8:4]) == stale_done_node && sn_data[95:81] == 15'h5A5A)
      fail($sformatf("node %0d received FW_DONE with status 5a5a, the answer that firmware wrote for a request from before the second core reset",
                     stale_done_node));

  // pulse rst_n for 5 ns and program the windows again
  task automatic short_core_reset();
    @(negedge clk);
    core_reset_assert();
    #5;
    core_reset_release();
    program_standard_windows();
  endtask

  // Firmware takes the RESET of a first core reset and node 5's REQUEST, a second core reset follows, and
  // only then does firmware answer the first RESET and node 5's request.
  task automatic test_double_reset();
    Request first;
    Request second;
    Action first_action;
    Action second_action;
    logic [127:0] word;
    logic [31:0] value;
    int reset_sequence;
    int first_sequence;
    int first_entry;
    int dropped;
    int guard;
    if (!core_ready_seen)
      start_up();

    // first pulse: firmware takes RESET and does not answer yet
    phase = "double core reset: first pulse";
    fw_pause = 1'b1;
    short_core_reset();
    guard = 0;
    while (core_clearing || fw_expect_reset) begin
      @(negedge clk);
      guard++;
      if (guard > 3000) begin
        fail("firmware did not take RESET after the first pulse");
        return;
      end
    end
    reset_sequence = sequence_of(0);

    // node 5's firmware-only read, whose REQUEST firmware takes
    first = issue(5, fresh_block(3, 1, 30), OP_READ_SHARED, 2);
    guard = 0;
    while (live_action(first.block) == null || live_action(first.block).command_index < 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("firmware did not take node 5's REQUEST");
        return;
      end
    end
    first_action = live_action(first.block);
    first_entry = first_action.entry;
    first_sequence = sequence_of(first_action.command_index);
    note($sformatf("RESET is command %0d, node 5's REQUEST command %0d in entry %0d", reset_sequence, first_sequence,
                   first_entry));

    // second pulse, with firmware not taking commands
    phase = "double core reset: second pulse";
    fc_force_low = 1'b1;
    short_core_reset();
    guard = 0;
    while (core_clearing) begin
      @(negedge clk);
      guard++;
      if (guard > 3000) begin
        fail("rq_ready did not rise after the second pulse");
        return;
      end
    end
    second = issue(6, fresh_block(3, 2, 31), OP_READ_SHARED, 2);
    guard = 0;
    while (!second.accepted) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("node 6's firmware-only read was not accepted");
        return;
      end
    end
    second_action = live_action(second.block);

    // firmware answers what it read before the second pulse: SYNC, then DONE for node 5's entry
    phase = "double core reset: late SYNC and DONE";
    apb_read(REG_DROPPED_REPLY_COUNT, value);
    dropped = int'(value);
    work_q.delete();
    work_active = 1'b0;
    stale_done_node = 6;
    stale_done_watch = 1'b1;
    send_reply(make_reply(RPL_SYNC, 1'b1, reset_sequence, 0), cycle);
    word = make_reply(RPL_DONE, 1'b0, 0, first_entry);
    word[65:62] = 4'(MSG_FW_DONE);
    word[80:66] = 15'h5A5A;
    word[87:81] = 7'(first_sequence);
    send_reply(word, cycle);
    guard = 0;
    while (reply_q.size() != 0 || fr_busy) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail("firmware did not hand over the late SYNC and DONE");
        return;
      end
    end
    wait_cycles(200);
    apb_read(REG_STATUS, value);
    if (value[16] !== 1'b0)
      fail("STATUS shows firmware in sync after a SYNC written before firmware took the second RESET");
    apb_read(REG_DROPPED_REPLY_COUNT, value);
    note($sformatf("DROPPED_REPLY_COUNT %0d after the late SYNC and DONE, %0d before", value, dropped));
    if (int'(value) != dropped + 2)
      fail($sformatf("DROPPED_REPLY_COUNT rose by %0d for the SYNC and DONE written before firmware took the second RESET, expected 2",
                     int'(value) - dropped));
    if (second.settled)
      fail("node 6's read finished before firmware took the second RESET");

    // firmware takes the second RESET and node 6's REQUEST, then answers them
    phase = "double core reset: answers after the second RESET";
    fc_force_low = 1'b0;
    guard = 0;
    while (second_action.command_index < 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("firmware did not take node 6's REQUEST");
        return;
      end
    end
    note($sformatf("node 6's REQUEST is command %0d in entry %0d", sequence_of(second_action.command_index),
                   second_action.entry));
    if (second_action.entry != first_entry || sequence_of(second_action.command_index) != first_sequence)
      fail("case not reached: node 6's REQUEST does not reuse node 5's command number and entry");
    stale_done_watch = 1'b0;
    fw_pause = 1'b0;
    wait_core_ready();
    wait_settled(second);
    wait_quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // Writebacks past the credit against a bank's update queue
  // ------------------------------------------------------------------

  // Thirteen owners in bank 0 write back on consecutive edges. The bank's pressure lowers rq_ready, and
  // the ring stop goes on presenting, so the last beats come past its credit.
  task automatic test_update_overrun();
    logic [41:0] blocks[$];
    Request stream[$];
    longint n;
    longint fall;
    int first_past;
    int retried;
    int guard;
    if (!core_ready_seen)
      start_up();

    phase = "update queue overrun: owners take their blocks";
    for (int k = 0; k < 13; k++) begin
      blocks.push_back(fresh_block(0, 0, 120 + k));
      obtain(k, blocks[k], OP_READ_SHARED);
      if (node_state(k, blocks[k]) != ST_E)
        fail($sformatf("node %0d holds its block of bank 0 in state %0d, expected E", k, node_state(k, blocks[k])));
    end
    wait_quiet();

    phase = "update queue overrun: thirteen writebacks to bank 0";
    note("the ring stop's beats break its credit handshake on purpose: it goes on presenting after rq_ready falls");
    ring_overrun = 13;
    foreach (blocks[k])
      stream.push_back(issue(k, blocks[k], OP_WRITEBACK, 2 + k));
    fall = -1;
    first_past = -1;
    guard = 0;
    while (stream[12].sampled == 0) begin
      @(negedge clk);
      if (stream[0].sampled != 0 && fall < 0 && rq_ready === 1'b0) begin
        fall = cycle;
        note($sformatf("rq_ready low from edge n+%0d", fall - stream[0].sampled));
      end
      foreach (stream[k])
        if (first_past < 0 && stream[k].sampled != 0 && stream[k].past_credit) begin
          first_past = k;
          note($sformatf("writeback of node %0d sampled at n+%0d, the first beat past the credit", k,
                         stream[k].sampled - stream[0].sampled));
        end
      guard++;
      if (guard > 400) begin
        fail("the writebacks were not sampled");
        return;
      end
    end
    ring_overrun = 0;
    n = stream[0].sampled;
    foreach (stream[k])
      if (stream[k].sampled != n + k)
        fail($sformatf("writeback %0d sampled at n+%0d, expected n+%0d", k, stream[k].sampled - n, k));
    if (first_past < 0)
      fail("case not reached: no writeback was sampled past the credit");
    wait_quiet();
    retried = 0;
    foreach (stream[k])
      if (stream[k].retries != 0)
        retried++;
    note($sformatf("%0d writebacks retried and sent again, %0d retries in all for the update queue", retried,
                   update_queue_retries));

    // every owner has given up its block, so each read is granted E from memory without a snoop
    phase = "update queue overrun: reads of the written-back blocks";
    foreach (blocks[k]) begin
      obtain(20 + k % 12, blocks[k], OP_READ_SHARED);
      if (node_state(20 + k % 12, blocks[k]) != ST_E)
        fail($sformatf("read of node %0d's written-back block ends in state %0d, expected E", k,
                       node_state(20 + k % 12, blocks[k])));
    end
    wait_quiet();
    check_status_idle();

    update_overrun_lost_lookup();
  endtask

  // Seven owners' writebacks fill bank 0's update queue, and three writebacks of blocks in I, which
  // issue no update, keep the port on lookups until all seven have joined it. A read past the credit
  // then meets 7 queued updates, so it loses the port under S4, while U is only 7 and the update-queue
  // condition alone would let it through.
  task automatic update_overrun_lost_lookup();
    logic [41:0] owned[$];
    logic [41:0] idle[$];
    logic [41:0] target;
    Request stream[$];
    Request read;
    longint n;
    longint read_sampled;
    int guard;

    phase = "lost lookup: owners take their blocks";
    for (int k = 0; k < 7; k++) begin
      owned.push_back(fresh_block(0, 0, 160 + k));
      obtain(k, owned[k], OP_READ_SHARED);
    end
    target = fresh_block(0, 0, 170);
    obtain(7, target, OP_READ_SHARED);
    for (int k = 0; k < 3; k++)
      idle.push_back(fresh_block(0, 0, 180 + k));
    foreach (owned[k])
      if (node_state(k, owned[k]) != ST_E)
        fail($sformatf("node %0d holds its block of bank 0 in state %0d, expected E", k, node_state(k, owned[k])));
    if (node_state(7, target) != ST_E)
      fail($sformatf("node 7 holds the read's block in state %0d, expected E", node_state(7, target)));
    wait_quiet();

    // send seven writebacks, three writebacks of idle blocks and the read on consecutive edges
    phase = "lost lookup: read behind ten writebacks to bank 0";
    note("the ring stop goes on presenting after rq_ready falls, past its credit on purpose");
    ring_overrun = 11;
    foreach (owned[k])
      stream.push_back(issue(k, owned[k], OP_WRITEBACK, 2 + k));
    foreach (idle[k])
      stream.push_back(issue(8 + k, idle[k], OP_WRITEBACK, 9 + k));
    read = issue(11, target, OP_READ_SHARED, 12);
    guard = 0;
    while (read.sampled == 0) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        fail("the read behind the writebacks was not sampled");
        return;
      end
    end
    read_sampled = read.sampled;
    ring_overrun = 0;
    n = stream[0].sampled;
    foreach (stream[k])
      if (stream[k].sampled != n + k)
        fail($sformatf("writeback %0d sampled at n+%0d, expected n+%0d", k, stream[k].sampled - n, k));
    if (read_sampled != n + 10)
      fail($sformatf("read sampled at n+%0d, expected n+10", read_sampled - n));
    if (!read.past_credit)
      fail("case not reached: the read was sampled within the credit");
    note($sformatf("read of node 11 sampled at n+10 past the credit, with 7 updates queued in bank 0"));

    // check the first reply: S4 retries the read, whose lookup never reached the bank
    wait_cycles(int'(read_sampled + 6 - cycle));
    expect_first_reply(read, 1'b1, "read that lost bank 0's port to the update queue");
    wait_quiet();

    // the read sent again snoops node 7 and shares the block
    phase = "lost lookup: the read sent again";
    if (!read.accepted)
      fail("the read was never accepted");
    if (node_state(11, target) != ST_S || node_state(7, target) != ST_S)
      fail($sformatf("read of node 7's block ends with node 11 in state %0d and node 7 in state %0d, expected S and S",
                     node_state(11, target), node_state(7, target)));
    foreach (owned[k]) begin
      obtain(20 + k, owned[k], OP_READ_SHARED);
      if (node_state(20 + k, owned[k]) != ST_E)
        fail($sformatf("read of node %0d's written-back block ends in state %0d, expected E", k,
                       node_state(20 + k, owned[k])));
    end
    wait_quiet();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // APB read racing rst_n
  // ------------------------------------------------------------------

  // read ID with rst_n falling fall_ns after the setup edge and held for 5 ns
  task automatic apb_read_racing_reset(real fall_ns, output bit error, output logic [31:0] rdata,
                                       output realtime setup, output realtime done);
    bit aborted;
    setup = 0;
    fork
      begin
        apb_access(1'b0, REG_ID, 32'b0, 4'b0, rdata, error, aborted);
        done = $realtime;
      end
      begin
        wait (apb_psel === 1'b1);
        setup = $realtime;
        #(fall_ns);
        core_reset_assert();
        #5;
        core_reset_release();
      end
    join
  endtask

  // sweep the fall of rst_n across a read of ID
  task automatic test_apb_reset_race();
    logic [31:0] rdata;
    realtime setup;
    realtime done;
    bit error;
    int errors;
    int values;
    if (!core_ready_seen)
      start_up();
    phase = "APB read of ID racing rst_n";
    errors = 0;
    values = 0;
    for (int step = 0; step < 24; step++) begin
      real fall;
      fall = 0.6 + 3.0 * step;
      wait_core_ready();
      apb_read_racing_reset(fall, error, rdata, setup, done);
      note($sformatf("rst_n falls %0.1f ns after the setup edge, %0.1f ns before pready is seen: pslverr %0d, prdata %h",
                     fall, done - setup - fall, error, rdata));
      if (error)
        errors++;
      else if (rdata === ID_VALUE)
        values++;
      else
        fail($sformatf("read of ID with rst_n falling %0.1f ns after the setup edge, %0.1f ns before pready, ended without pslverr and returned %h",
                       fall, done - setup - fall, rdata));
    end
    note($sformatf("%0d reads ended with pslverr, %0d returned ID", errors, values));
    wait_core_ready();
    program_standard_windows();
    check_status_idle();
  endtask

  // ------------------------------------------------------------------
  // rq_ready against one bank's pressure count
  // ------------------------------------------------------------------

  // Pressure count of a quiet bank in the cycle after edge n+k, for read misses sampled at edges n to
  // n+length-1. A read counts in P0, D1 and R2, its update from the X3 edge n+3 and in the queue from
  // edge n+4. The port writes one update in every cycle without a lookup, and a read holds the port in
  // its P0 cycle (S2 and S4 of Stalls and bypasses).
  function automatic int burst_pressure(int length, int k);
    int count;
    int queued;
    count = 0;

    // count the reads in P0, D1, R2 and the update decided at the last X3 edge
    for (int stage = 0; stage < 4; stage++)
      if (k - stage >= 0 && k - stage < length)
        count++;

    // write, then enqueue, edge by edge
    queued = 0;
    for (int e = 1; e <= k; e++) begin
      if (queued > 0 && !(e - 1 < length))
        queued--;
      if (e - 4 >= 0 && e - 4 < length)
        queued++;
    end
    return count + queued;
  endfunction

  // a set of the bank whose four ways are free and read back without parity errors
  function automatic int free_set(int bank, int from);
    for (int set = from; set < 256; set++) begin
      bit free;
      free = 1'b1;
      for (int w = 0; w < 4; w++)
        if (way_state[(set * 4 + bank) * 4 + w] != ST_I || way_parity_bad[(set * 4 + bank) * 4 + w])
          free = 1'b0;
      if (free)
        return set;
    end
    return -1;
  endfunction

  // Send read misses to one bank at consecutive edges and check rq_ready edge by edge against the
  // bank's pressure count. rq_ready loaded at edge n+k+1 is low exactly when the count after edge n+k
  // is 5 or more (S4).
  task automatic pressure_burst(int bank, int length);
    Request burst[$];
    bit observed[$];
    longint n;
    longint fall;
    longint rise;
    int set;

    phase = $sformatf("bank pressure: %0d reads to bank %0d", length, bank);
    wait_quiet();
    if (rq_ready !== 1'b1)
      fail("rq_ready low before the burst, with nothing in flight");

    // issue reads of fresh blocks in free sets, one a cycle
    set = 0;
    for (int k = 0; k < length; k++) begin
      set = free_set(bank, set + 1);
      if (set < 0) begin
        fail($sformatf("bank %0d has no free set left for the burst", bank));
        return;
      end
      burst.push_back(issue(k, fresh_block(0, bank, set), OP_READ_SHARED, 2 + k));
    end

    // record rq_ready after each edge from the first sample on
    wait_sampled(burst[0], 200);
    if (failed)
      return;
    n = burst[0].sampled;
    for (int e = 0; e <= length + 8; e++) begin
      if (e > 0)
        @(negedge clk);
      observed.push_back(rq_ready === 1'b1);
    end
    foreach (burst[k])
      if (burst[k].sampled != n + k)
        fail($sformatf("read %0d of the burst sampled at n+%0d, expected n+%0d", k, burst[k].sampled - n, k));

    // compare with the pressure count of the cycle before each edge
    fall = -1;
    rise = -1;
    foreach (observed[e]) begin
      bit expected;
      expected = burst_pressure(length, e - 1) < 5;
      if (observed[e] != expected) begin
        fail($sformatf("rq_ready %0d after edge n+%0d of %0d reads to bank %0d at consecutive edges, expected %0d (pressure %0d)",
                       observed[e], e, length, bank, expected, burst_pressure(length, e - 1)));
        return;
      end
      if (!observed[e] && fall < 0)
        fall = e;
      if (observed[e] && fall >= 0 && rise < 0)
        rise = e;
    end
    note($sformatf("rq_ready low from edge n+%0d, high again from n+%0d", fall, rise));

    // every read misses into a free way and is granted E
    wait_quiet();
    foreach (burst[k])
      if (!burst[k].accepted || burst[k].retries != 0 || node_state(k, burst[k].block) != ST_E)
        fail($sformatf("read %0d of the burst to bank %0d: accepted %0d, %0d retries, node state %0d, expected accepted at once in E",
                       k, bank, burst[k].accepted, burst[k].retries, node_state(k, burst[k].block)));
  endtask

  // Bursts of 5 and of 8 reads into each bank in turn. Five reach the count of 5 once the first update is
  // queued, and eight are the most that a ring stop within its credit sends once rq_ready falls.
  task automatic test_bank_pressure();
    if (!core_ready_seen)
      start_up();
    restore_knobs();
    for (int bank = 0; bank < 4; bank++) begin
      pressure_burst(bank, 5);
      pressure_burst(bank, 8);
    end
    phase = "bank pressure";
    note("rq_ready matched the pressure count at every edge of 8 bursts");
    check_status_idle();
  endtask

  // each test runs in its own process, which keeps every generated routine small
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  // Run the credit overrun cases after review, because the bench already has the twelve runs that
  // sign-off allows. +test=credit_overrun still runs them alone.
  initial begin
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      note("review done, credit_overrun follows");
      test_credit_overrun();
      note("credit_overrun done, update_overrun follows");
      test_update_overrun();
      test_finished = 1'b1;
    end
  end

  // Run review3 and bank_pressure after review2, because the bench already has the twelve runs that
  // sign-off allows.
  initial begin
    wait (test_started);
    if (test_name == "review2") begin
      test_review2();
      note("review2 done, review3 follows");
      test_review3();
      note("review3 done, bank_pressure follows");
      test_bank_pressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review3") begin
      test_review3();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "credit_overrun") begin
      test_credit_overrun();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      note("reset_core done, double_reset follows");
      test_double_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_fw") begin
      test_reset_fw();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      note("reset_apb done, apb_reset_race follows");
      test_apb_reset_race();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "firmware") begin
      test_firmware();
      note("firmware done, reply_path follows");
      test_reply_path();
      note("reply_path done, reply_timing follows");
      test_reply_timing();
      note("reply_timing done, evict_wait follows");
      test_evict_wait();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "evict_wait") begin
      test_evict_wait();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "windows") begin
      test_windows();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random(1'b0);
      test_finished = 1'b1;
    end
  end

  // Run the late writeback rule cases in the models run, because the bench already has the twelve runs
  // that sign-off allows. +late_rule_only leaves the models cases out.
  initial begin
    wait (test_started);
    if (test_name == "models") begin
      if (!$test$plusargs("late_rule_only"))
        test_models();
      test_late_rule();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stress") begin
      test_random(1'b1);
      test_finished = 1'b1;
    end
  end

  // The five cases below also run alone, for example +test=reply_path +reply_offset=6 or
  // +test=reply_timing +reply_phase_ps=554.
  initial begin
    wait (test_started);
    if (test_name == "reply_path") begin
      test_reply_path();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reply_timing") begin
      test_reply_timing();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "double_reset") begin
      test_double_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "update_overrun") begin
      test_update_overrun();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb_reset_race") begin
      test_apb_reset_race();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bank_pressure") begin
      test_bank_pressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"workload", "review", "review2", "review3", "credit_overrun", "reset_core", "reset_fw", "reset_apb",
                            "firmware", "windows", "random", "stress", "models", "reply_path", "reply_timing",
                            "double_reset", "update_overrun", "apb_reset_race", "bank_pressure", "evict_wait"}))
      fail({"unknown test ", test_name});
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    // alternate the home slice between 5 and 2, so that each slice bit takes both values
    home_slice = (test_name inside {"review", "review2", "firmware", "models", "reset_core"} || seed == 2) ? 2 : 5;
    void'($value$plusargs("slice=%d", home_slice));
    $display("[0] run %s seed %0d, home slice %0d, clk period %0.3f ns", test_name, seed, home_slice, period_ns);
    restore_knobs();
    cycle_limit = test_name inside {"review", "review2", "firmware"} ? 60000 : 40000;
    test_started = 1'b1;
    wait (test_finished || failed);
    if (!failed) begin
      $display("[%0d] run %s finished", cycle, test_name);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
