-- Skagway-PE message-level protocol model

const
  NODE_COUNT: 2;
  BLOCK_COUNT: 2;
  PAT_DEPTH: 3;
  PAT_RESERVE: 1;
  COMMAND_DEPTH: 3;
  COMMAND_RETRY_BELOW: 2;
  REPLY_DEPTH: 2;
  MESSAGE_DEPTH: 2;

  -- The sn_* ring keeps order from the slice to one node. Set false to let
  -- messages to one node overtake each other.
  ORDERED_MESSAGES: true;

  -- A read from the node that the directory names as owner waits for that
  -- node's writeback. Set false for the plain "owner is the requester" row.
  OWNER_REQUEST_WAITS: true;

  -- Firmware acknowledges a SET_FULL with its EVICT reply instead of with
  -- the REPLAY that finishes it.
  FIRMWARE_EARLY_ACK: false;

  -- ECO revision: a writeback from a node that a pending firmware eviction
  -- does not hold is retried. Set false for the frozen revision.
  LATE_WRITEBACK_RULE: true;

  -- The rule reads the requester's bit from the directory instead of the
  -- eviction's holder vector. Set true to see the eviction wait for ever.
  HOLDER_BIT_FROM_DIRECTORY: false;

  -- fw_rst_n keeps the replies already sent. Set false to flush the reply
  -- queue and send every unacknowledged command again.
  FIRMWARE_RESET_KEEPS_REPLIES: true;

type
  Node: scalarset(NODE_COUNT);
  Block: scalarset(BLOCK_COUNT);
  Entry: scalarset(PAT_DEPTH);

  CacheState: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  Opcode: enum { READ_SHARED, READ_EXCL, UPGRADE, FW_READ };
  Phase: enum { PHASE_IDLE, PHASE_SENT, PHASE_ACCEPTED };

  Line: record
    state: CacheState;
    fresh: boolean;
    opcode: Opcode;
    phase: Phase;
    writeback: boolean;
    writeback_fresh: boolean;
    stray: boolean;
  end;

  DirState: enum { DIR_S, DIR_E, DIR_M };

  EntryKind: enum { ENTRY_FREE, ENTRY_FIRMWARE, ENTRY_ACTIVE, ENTRY_EVICT };
  SendKind: enum { SEND_NONE, SEND_SNOOP_SHARED, SEND_SNOOP_INV, SEND_INVALIDATE };
  GrantKind: enum { GRANT_NONE, GRANT_S, GRANT_E, GRANT_M, GRANT_FW_DONE };

  PatEntry: record
    kind: EntryKind;
    block: Block;
    requester: Node;
    opcode: Opcode;
    send: array[Node] of SendKind;
    pending: array[Node] of boolean;
    waits_data: boolean;
    data_node: Node;
    has_data: boolean;
    data_fresh: boolean;
    grant: GrantKind;
    from_memory: boolean;
    holder: array[Node] of boolean;
  end;

  MessageKind: enum { MSG_GRANT_S, MSG_GRANT_E, MSG_GRANT_M, MSG_SNOOP_SHARED,
                      MSG_SNOOP_INV, MSG_INVALIDATE, MSG_FW_DONE };
  Message: record
    kind: MessageKind;
    block: Block;
    entry: Entry;
    fresh: boolean;
  end;
  MessageIndex: 0..MESSAGE_DEPTH - 1;
  MessageQueue: record
    count: 0..MESSAGE_DEPTH;
    slot: array[MessageIndex] of Message;
  end;

  AckSlot: record
    valid: boolean;
    data: boolean;
    fresh: boolean;
  end;

  CommandKind: enum { CMD_SET_FULL, CMD_REQUEST };
  Command: record
    kind: CommandKind;
    entry: Entry;
    victim: Block;
  end;
  CommandIndex: 0..COMMAND_DEPTH - 1;

  ReplyKind: enum { REPLY_EVICT, REPLY_REPLAY, REPLY_DONE };
  Reply: record
    kind: ReplyKind;
    entry: Entry;
    block: Block;
    ack: boolean;
  end;
  ReplyIndex: 0..REPLY_DEPTH - 1;

var
  line: array[Node] of array[Block] of Line;
  fw_phase: array[Node] of Phase;
  memory_fresh: array[Block] of boolean;

  dir_valid: boolean;
  dir_block: Block;
  dir_state: DirState;
  dir_sharer: array[Node] of boolean;

  pat: array[Entry] of PatEntry;
  message: array[Node] of MessageQueue;
  ack: array[Entry] of array[Node] of AckSlot;

  command: array[CommandIndex] of Command;
  command_count: 0..COMMAND_DEPTH;
  firmware_read: 0..COMMAND_DEPTH;
  firmware_busy: boolean;
  firmware_step: 0..1;
  firmware_command: Command;
  reply: array[ReplyIndex] of Reply;
  reply_count: 0..REPLY_DEPTH;

-- Helpers

function Busy(n: Node): boolean;
begin
  return fw_phase[n] != PHASE_IDLE
         | exists b: Block do line[n][b].phase != PHASE_IDLE | line[n][b].stray end;
end;

function FreeEntries(): 0..PAT_DEPTH;
var count: 0..PAT_DEPTH;
begin
  count := 0;
  for e: Entry do
    if pat[e].kind = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function Holds(e: Entry; b: Block): boolean;
begin
  if pat[e].kind = ENTRY_FREE then
    return false;
  end;
  if isundefined(pat[e].block) then
    return false;
  end;
  return pat[e].block = b;
end;

function CamHit(b: Block): boolean;
begin
  return exists e: Entry do Holds(e, b) end;
end;

function EvictionPending(b: Block): boolean;
begin
  return exists e: Entry do Holds(e, b) & pat[e].kind = ENTRY_EVICT end;
end;

-- The late rule: retry a writeback that hits an eviction which does not hold its node
function LateRetry(n: Node; b: Block): boolean;
begin
  if !LATE_WRITEBACK_RULE then
    return false;
  end;
  for e: Entry do
    if Holds(e, b) & pat[e].kind = ENTRY_EVICT then
      if HOLDER_BIT_FROM_DIRECTORY then
        return !(dir_valid & dir_block = b & dir_sharer[n]);
      end;
      return !pat[e].holder[n];
    end;
  end;
  return false;
end;

function SetFull(b: Block): boolean;
begin
  return dir_valid & dir_block != b;
end;

procedure ClearEntry(e: Entry);
begin
  undefine pat[e];
  pat[e].kind := ENTRY_FREE;
end;

procedure ClearDirectory();
begin
  dir_valid := false;
  undefine dir_block;
  undefine dir_state;
  for m: Node do
    dir_sharer[m] := false;
  end;
end;

procedure SetOwner(b: Block; s: DirState; n: Node);
begin
  dir_valid := true;
  dir_block := b;
  dir_state := s;
  for m: Node do
    dir_sharer[m] := (m = n);
  end;
end;

procedure PushMessage(n: Node; k: MessageKind; e: Entry);
begin
  assert message[n].count < MESSAGE_DEPTH "message queue overflow";
  alias slot: message[n].slot[message[n].count] do
    slot.kind := k;
    slot.entry := e;
    if k != MSG_FW_DONE then
      slot.block := pat[e].block;
    end;
  end;
  message[n].count := message[n].count + 1;
end;

procedure PopMessage(n: Node; i: MessageIndex);
begin
  for j: MessageIndex do
    if j >= i & j + 1 < message[n].count then
      message[n].slot[j] := message[n].slot[j + 1];
    end;
  end;
  message[n].count := message[n].count - 1;
  undefine message[n].slot[message[n].count];
end;

procedure PushCommand(k: CommandKind; e: Entry);
begin
  -- No command is ever dropped
  assert command_count < COMMAND_DEPTH "command dropped";
  command[command_count].kind := k;
  command[command_count].entry := e;
  if k = CMD_SET_FULL then
    command[command_count].victim := dir_block;
  end;
  command_count := command_count + 1;
end;

procedure AcknowledgeCommand();
begin
  assert command_count > 0 & firmware_read > 0 "acknowledgment without command";
  for i: CommandIndex do
    if i + 1 < command_count then
      command[i] := command[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command[command_count];
  firmware_read := firmware_read - 1;
end;

procedure PushReply(k: ReplyKind; a: boolean);
begin
  alias slot: reply[reply_count] do
    slot.kind := k;
    if k = REPLY_EVICT then
      slot.block := firmware_command.victim;
    else
      slot.entry := firmware_command.entry;
    end;
    slot.ack := a;
  end;
  reply_count := reply_count + 1;
end;

procedure PopReply();
begin
  for i: ReplyIndex do
    if i + 1 < reply_count then
      reply[i] := reply[i + 1];
    end;
  end;
  reply_count := reply_count - 1;
  undefine reply[reply_count];
end;

-- Count the acknowledgments still in the reply queue
function QueuedAcknowledgments(): 0..REPLY_DEPTH;
var count: 0..REPLY_DEPTH;
begin
  count := 0;
  for i: ReplyIndex do
    if i < reply_count then
      if reply[i].ack then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure WaitData(e: Entry; n: Node);
begin
  pat[e].waits_data := true;
  pat[e].data_node := n;
  pat[e].has_data := false;
  pat[e].from_memory := false;
end;

-- Look up and start the action of entry e (fast-path table)
procedure StartAction(e: Entry);
var b: Block;
    n: Node;
    o: Node;
begin
  alias entry: pat[e] do
    b := entry.block;
    n := entry.requester;
    entry.kind := ENTRY_ACTIVE;
    for m: Node do
      entry.send[m] := SEND_NONE;
      entry.pending[m] := false;
    end;
    entry.waits_data := false;
    undefine entry.data_node;
    entry.has_data := false;
    undefine entry.data_fresh;
    entry.from_memory := true;

    if dir_valid & dir_block = b then
      if dir_state = DIR_S then
        if entry.opcode = READ_SHARED then
          entry.grant := GRANT_S;
          dir_sharer[n] := true;
        else
          for m: Node do
            if dir_sharer[m] & m != n then
              entry.send[m] := SEND_INVALIDATE;
            end;
          end;
          entry.grant := GRANT_M;
          SetOwner(b, DIR_M, n);
        end;
      else
        for m: Node do
          if dir_sharer[m] then
            o := m;
          end;
        end;
        if o = n then
          if OWNER_REQUEST_WAITS then
            WaitData(e, n);
          end;
          if entry.opcode = READ_SHARED then
            entry.grant := GRANT_E;
          else
            entry.grant := GRANT_M;
            dir_state := DIR_M;
          end;
        elsif entry.opcode = READ_SHARED then
          entry.send[o] := SEND_SNOOP_SHARED;
          WaitData(e, o);
          entry.grant := GRANT_S;
          dir_state := DIR_S;
          dir_sharer[n] := true;
        else
          entry.send[o] := SEND_SNOOP_INV;
          WaitData(e, o);
          entry.grant := GRANT_M;
          SetOwner(b, DIR_M, n);
        end;
      end;
    elsif !dir_valid then
      if entry.opcode = READ_SHARED then
        entry.grant := GRANT_E;
        SetOwner(b, DIR_E, n);
      else
        entry.grant := GRANT_M;
        SetOwner(b, DIR_M, n);
      end;
    else
      -- Set-full miss goes to firmware
      entry.kind := ENTRY_FIRMWARE;
      undefine entry.send;
      undefine entry.pending;
      undefine entry.waits_data;
      undefine entry.has_data;
      undefine entry.from_memory;
      undefine entry.grant;
      PushCommand(CMD_SET_FULL, e);
    end;
  end;
end;

-- Mark every copy of block b stale except node w's
procedure MarkStale(b: Block; w: Node);
begin
  memory_fresh[b] := false;
  for n: Node do
    if n != w then
      if line[n][b].state != CACHE_I then
        line[n][b].fresh := false;
      end;
      if line[n][b].writeback then
        line[n][b].writeback_fresh := false;
      end;
    end;
    for i: MessageIndex do
      if i < message[n].count then
        if !isundefined(message[n].slot[i].fresh) then
          if message[n].slot[i].block = b then
            message[n].slot[i].fresh := false;
          end;
        end;
      end;
    end;
  end;
  for e: Entry do
    if Holds(e, b) then
      if pat[e].kind != ENTRY_FIRMWARE then
        if pat[e].has_data then
          pat[e].data_fresh := false;
        end;
      end;
      for n: Node do
        if ack[e][n].valid & ack[e][n].data then
          ack[e][n].fresh := false;
        end;
      end;
    end;
  end;
end;

-- Nodes

ruleset n: Node; b: Block do

  rule "node sends READ_SHARED"
    !Busy(n) & line[n][b].state = CACHE_I
  ==>
  begin
    line[n][b].opcode := READ_SHARED;
    line[n][b].phase := PHASE_SENT;
  end;

  rule "node sends READ_EXCL"
    !Busy(n) & (line[n][b].state = CACHE_I | line[n][b].state = CACHE_S)
  ==>
  begin
    line[n][b].opcode := READ_EXCL;
    line[n][b].phase := PHASE_SENT;
  end;

  rule "node sends UPGRADE"
    !Busy(n) & line[n][b].state = CACHE_S
  ==>
  begin
    line[n][b].opcode := UPGRADE;
    line[n][b].phase := PHASE_SENT;
  end;

  rule "node drops S copy"
    line[n][b].phase = PHASE_IDLE & line[n][b].state = CACHE_S
  ==>
  begin
    line[n][b].state := CACHE_I;
    undefine line[n][b].fresh;
  end;

  rule "node writes back E or M copy"
    line[n][b].phase = PHASE_IDLE & !line[n][b].writeback
    & (line[n][b].state = CACHE_E | line[n][b].state = CACHE_M)
  ==>
  begin
    line[n][b].writeback := true;
    line[n][b].writeback_fresh := line[n][b].fresh;
    line[n][b].state := CACHE_I;
    undefine line[n][b].fresh;
  end;

  -- A writeback from a node that holds no copy, such as a copy that the ring sent
  -- twice. It is sent only while an eviction of the block is pending, and the node
  -- sends nothing else until the slice accepts it.
  rule "node sends stray writeback"
    line[n][b].phase = PHASE_IDLE & line[n][b].state = CACHE_I
    & !line[n][b].writeback & !line[n][b].stray & EvictionPending(b)
  ==>
  begin
    line[n][b].stray := true;
  end;

  rule "node stores"
    (line[n][b].state = CACHE_E | line[n][b].state = CACHE_M)
  ==>
  begin
    line[n][b].state := CACHE_M;
    line[n][b].fresh := true;
    MarkStale(b, n);
  end;

end;

ruleset n: Node do

  rule "node sends firmware-window read"
    !Busy(n)
  ==>
  begin
    fw_phase[n] := PHASE_SENT;
  end;

end;

-- Ring requests at the home slice; a retry leaves the state unchanged

ruleset n: Node; b: Block; e: Entry do

  rule "slice accepts request"
    line[n][b].phase = PHASE_SENT
    & !CamHit(b)
    & FreeEntries() > PAT_RESERVE
    & pat[e].kind = ENTRY_FREE
    & !(SetFull(b) & COMMAND_DEPTH - command_count < COMMAND_RETRY_BELOW)
  ==>
  begin
    line[n][b].phase := PHASE_ACCEPTED;
    pat[e].block := b;
    pat[e].requester := n;
    pat[e].opcode := line[n][b].opcode;
    StartAction(e);
  end;

end;

ruleset n: Node; e: Entry do

  rule "slice accepts firmware-window read"
    fw_phase[n] = PHASE_SENT
    & FreeEntries() > PAT_RESERVE
    & pat[e].kind = ENTRY_FREE
    & COMMAND_DEPTH - command_count >= COMMAND_RETRY_BELOW
  ==>
  begin
    fw_phase[n] := PHASE_ACCEPTED;
    pat[e].kind := ENTRY_FIRMWARE;
    pat[e].requester := n;
    pat[e].opcode := FW_READ;
    PushCommand(CMD_REQUEST, e);
  end;

end;

ruleset n: Node; b: Block do

  rule "slice accepts writeback"
    line[n][b].writeback & !LateRetry(n, b)
  ==>
  var f: boolean;
  begin
    f := line[n][b].writeback_fresh;
    line[n][b].writeback := false;
    undefine line[n][b].writeback_fresh;
    if CamHit(b) then
      for e: Entry do
        if Holds(e, b) then
          if pat[e].kind != ENTRY_FIRMWARE
             & pat[e].waits_data & pat[e].data_node = n & !pat[e].has_data then
            pat[e].has_data := true;
            pat[e].data_fresh := f;
            memory_fresh[b] := f;
          else
            error "writeback hits an entry that does not wait for it";
          end;
        end;
      end;
    elsif dir_valid & dir_block = b & dir_state != DIR_S & dir_sharer[n] then
      memory_fresh[b] := f;
      ClearDirectory();
    else
      error "writeback from a node that the directory does not name as owner";
    end;
  end;

end;

-- A stray writeback changes nothing at the slice; its data is left out
ruleset n: Node; b: Block do

  rule "slice accepts stray writeback"
    line[n][b].stray & !LateRetry(n, b)
  ==>
  begin
    if !CamHit(b) & dir_valid & dir_block = b & dir_state != DIR_S & dir_sharer[n] then
      error "stray writeback from the recorded owner";
    end;
    line[n][b].stray := false;
  end;

end;

-- PAT entries send messages and retire

ruleset e: Entry; m: Node do

  rule "entry sends snoop or invalidation"
    (pat[e].kind = ENTRY_ACTIVE | pat[e].kind = ENTRY_EVICT)
    & pat[e].send[m] != SEND_NONE
    & message[m].count < MESSAGE_DEPTH
  ==>
  var k: MessageKind;
  begin
    switch pat[e].send[m]
      case SEND_SNOOP_SHARED: k := MSG_SNOOP_SHARED;
      case SEND_SNOOP_INV: k := MSG_SNOOP_INV;
      else k := MSG_INVALIDATE;
    end;
    PushMessage(m, k, e);
    pat[e].send[m] := SEND_NONE;
    pat[e].pending[m] := true;
  end;

end;

ruleset e: Entry do

  rule "entry sends grant and retires"
    (pat[e].kind = ENTRY_ACTIVE | pat[e].kind = ENTRY_EVICT)
    & (forall m: Node do pat[e].send[m] = SEND_NONE & !pat[e].pending[m] end)
    & (!pat[e].waits_data | pat[e].has_data)
    & (pat[e].kind = ENTRY_EVICT | message[pat[e].requester].count < MESSAGE_DEPTH)
  ==>
  var f: boolean;
      k: MessageKind;
  begin
    if pat[e].kind = ENTRY_ACTIVE then
      if pat[e].grant = GRANT_FW_DONE then
        PushMessage(pat[e].requester, MSG_FW_DONE, e);
      else
        if pat[e].from_memory then
          f := memory_fresh[pat[e].block];
        else
          f := pat[e].data_fresh;
        end;
        switch pat[e].grant
          case GRANT_S: k := MSG_GRANT_S;
          case GRANT_E: k := MSG_GRANT_E;
          else k := MSG_GRANT_M;
        end;
        PushMessage(pat[e].requester, k, e);
        message[pat[e].requester].slot[message[pat[e].requester].count - 1].fresh := f;
      end;
    end;
    ClearEntry(e);
  end;

end;

ruleset e: Entry; n: Node do

  rule "slice takes snoop acknowledgment"
    ack[e][n].valid
  ==>
  begin
    if !(pat[e].kind = ENTRY_ACTIVE | pat[e].kind = ENTRY_EVICT) then
      error "acknowledgment for an entry that sent nothing";
    end;
    if !pat[e].pending[n] then
      error "acknowledgment from a node that was not snooped";
    end;
    pat[e].pending[n] := false;
    if ack[e][n].data then
      if !(pat[e].waits_data & pat[e].data_node = n & !pat[e].has_data) then
        error "data from a node that the entry does not wait for";
      end;
      pat[e].has_data := true;
      pat[e].data_fresh := ack[e][n].fresh;
      memory_fresh[pat[e].block] := ack[e][n].fresh;
    end;
    undefine ack[e][n];
    ack[e][n].valid := false;
  end;

end;

-- Nodes take messages

procedure SendAck(e: Entry; n: Node; d: boolean; f: boolean);
begin
  assert !ack[e][n].valid "second acknowledgment for one snoop";
  ack[e][n].valid := true;
  ack[e][n].data := d;
  if d then
    ack[e][n].fresh := f;
  end;
end;

ruleset n: Node; i: MessageIndex do

  rule "node takes message"
    i < message[n].count & (ORDERED_MESSAGES -> i = 0)
  ==>
  var k: MessageKind;
      b: Block;
      e: Entry;
  begin
    k := message[n].slot[i].kind;
    e := message[n].slot[i].entry;
    if k != MSG_FW_DONE then
      b := message[n].slot[i].block;
    end;
    switch k
      case MSG_GRANT_S, MSG_GRANT_E, MSG_GRANT_M:
        if line[n][b].phase != PHASE_ACCEPTED then
          error "grant without an accepted request";
        end;
        if !message[n].slot[i].fresh then
          error "grant carries stale data";
        end;
        if k = MSG_GRANT_S then
          line[n][b].state := CACHE_S;
        elsif k = MSG_GRANT_E then
          line[n][b].state := CACHE_E;
        else
          line[n][b].state := CACHE_M;
        end;
        line[n][b].fresh := true;
        line[n][b].phase := PHASE_IDLE;
        undefine line[n][b].opcode;
      case MSG_FW_DONE:
        if fw_phase[n] != PHASE_ACCEPTED then
          error "FW_DONE without an accepted request";
        end;
        fw_phase[n] := PHASE_IDLE;
      case MSG_SNOOP_SHARED, MSG_SNOOP_INV:
        if line[n][b].state = CACHE_E | line[n][b].state = CACHE_M then
          SendAck(e, n, true, line[n][b].fresh);
          if k = MSG_SNOOP_SHARED then
            line[n][b].state := CACHE_S;
          else
            line[n][b].state := CACHE_I;
            undefine line[n][b].fresh;
          end;
        elsif line[n][b].state = CACHE_I then
          -- Its writeback may already have reached the slice
          SendAck(e, n, false, false);
        else
          error "snoop to a sharer";
        end;
      case MSG_INVALIDATE:
        if line[n][b].state = CACHE_E | line[n][b].state = CACHE_M then
          error "invalidation to an owner";
        end;
        line[n][b].state := CACHE_I;
        undefine line[n][b].fresh;
        SendAck(e, n, false, false);
    end;
    PopMessage(n, i);
  end;

end;

-- Firmware

rule "firmware reads command"
  !firmware_busy & firmware_read < command_count
==>
begin
  firmware_busy := true;
  firmware_step := 0;
  firmware_command := command[firmware_read];
  firmware_read := firmware_read + 1;
end;

rule "firmware sends reply"
  firmware_busy & reply_count < REPLY_DEPTH
==>
begin
  if firmware_command.kind = CMD_REQUEST then
    PushReply(REPLY_DONE, true);
    firmware_busy := false;
  elsif firmware_step = 0 then
    PushReply(REPLY_EVICT, FIRMWARE_EARLY_ACK);
    firmware_step := 1;
  else
    PushReply(REPLY_REPLAY, !FIRMWARE_EARLY_ACK);
    firmware_busy := false;
  end;
  if !firmware_busy then
    undefine firmware_command;
    firmware_step := 0;
  end;
end;

-- The command queue keeps unacknowledged commands through fw_rst_n. Firmware
-- starts again at the first command that no queued reply acknowledges.
rule "firmware reset"
  firmware_busy | firmware_read != QueuedAcknowledgments()
  | (!FIRMWARE_RESET_KEEPS_REPLIES & reply_count > 0)
==>
begin
  firmware_busy := false;
  firmware_step := 0;
  undefine firmware_command;
  if !FIRMWARE_RESET_KEEPS_REPLIES then
    undefine reply;
    reply_count := 0;
  end;
  firmware_read := QueuedAcknowledgments();
end;

-- Replies start actions at the slice

rule "slice takes EVICT without entry"
  reply_count > 0 & reply[0].kind = REPLY_EVICT
  & (CamHit(reply[0].block) | !(dir_valid & dir_block = reply[0].block))
==>
begin
  if reply[0].ack then
    AcknowledgeCommand();
  end;
  PopReply();
end;

ruleset e: Entry do

  rule "slice takes EVICT"
    reply_count > 0 & reply[0].kind = REPLY_EVICT
    & !CamHit(reply[0].block) & dir_valid & dir_block = reply[0].block
    & pat[e].kind = ENTRY_FREE
  ==>
  var b: Block;
  begin
    b := reply[0].block;
    if reply[0].ack then
      AcknowledgeCommand();
    end;
    PopReply();
    alias entry: pat[e] do
      entry.kind := ENTRY_EVICT;
      entry.block := b;
      for m: Node do
        entry.holder[m] := dir_sharer[m];
        entry.pending[m] := false;
        entry.send[m] := SEND_NONE;
        if dir_sharer[m] then
          if dir_state = DIR_S then
            entry.send[m] := SEND_INVALIDATE;
          else
            entry.send[m] := SEND_SNOOP_INV;
            WaitData(e, m);
          end;
        end;
      end;
      if dir_state = DIR_S then
        entry.waits_data := false;
        entry.has_data := false;
      end;
      entry.grant := GRANT_NONE;
    end;
    ClearDirectory();
  end;

end;

rule "slice takes REPLAY or DONE"
  reply_count > 0 & reply[0].kind != REPLY_EVICT
==>
var e: Entry;
    k: ReplyKind;
begin
  e := reply[0].entry;
  k := reply[0].kind;
  if reply[0].ack then
    AcknowledgeCommand();
  end;
  PopReply();
  if pat[e].kind != ENTRY_FIRMWARE then
    error "reply for an entry that does not wait for firmware";
  end;
  if k = REPLY_DONE then
    if pat[e].opcode != FW_READ then
      error "DONE for a set-full entry";
    end;
    pat[e].kind := ENTRY_ACTIVE;
    for m: Node do
      pat[e].send[m] := SEND_NONE;
      pat[e].pending[m] := false;
    end;
    pat[e].waits_data := false;
    pat[e].has_data := false;
    pat[e].grant := GRANT_FW_DONE;
  else
    if pat[e].opcode = FW_READ then
      error "REPLAY for a firmware-window entry";
    end;
    StartAction(e);
  end;
end;

-- Start

startstate
begin
  for n: Node do
    for b: Block do
      undefine line[n][b];
      line[n][b].state := CACHE_I;
      line[n][b].phase := PHASE_IDLE;
      line[n][b].writeback := false;
      line[n][b].stray := false;
    end;
    fw_phase[n] := PHASE_IDLE;
    undefine message[n];
    message[n].count := 0;
  end;
  for b: Block do
    memory_fresh[b] := true;
  end;
  ClearDirectory();
  for e: Entry do
    ClearEntry(e);
    for n: Node do
      undefine ack[e][n];
      ack[e][n].valid := false;
    end;
  end;
  undefine command;
  command_count := 0;
  firmware_read := 0;
  firmware_busy := false;
  firmware_step := 0;
  undefine firmware_command;
  undefine reply;
  reply_count := 0;
end;

-- Ownership and data

invariant "single writer"
  forall b: Block do forall n: Node do forall m: Node do
    (n != m & (line[n][b].state = CACHE_E | line[n][b].state = CACHE_M))
    -> line[m][b].state = CACHE_I
  end end end;

invariant "every cached copy holds the latest value"
  forall b: Block do forall n: Node do
    line[n][b].state != CACHE_I -> line[n][b].fresh
  end end;

invariant "one PAT entry per block"
  forall e: Entry do forall f: Entry do
    (e != f & pat[e].kind != ENTRY_FREE & !isundefined(pat[e].block))
    -> !Holds(f, pat[e].block)
  end end;

-- Every accepted request completes
liveness "slice drains"
  (forall e: Entry do pat[e].kind = ENTRY_FREE end)
  & command_count = 0 & reply_count = 0
  & (forall n: Node do
       fw_phase[n] = PHASE_IDLE & message[n].count = 0
       & forall b: Block do
           line[n][b].phase = PHASE_IDLE & !line[n][b].writeback & !line[n][b].stray
         end
     end);
