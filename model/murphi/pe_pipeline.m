-- Skagway-PE request pipeline model, one bank and one set

const
  NODE_COUNT: 1;
  BLOCK_COUNT: 3;
  WAY_COUNT: 2;
  PAT_DEPTH: 3;
  PAT_RESERVE: 1;
  QUEUE_DEPTH: 4;
  QUEUE_PORT_FREE: 3;
  READY_LIMIT: 2;
  FIRMWARE_WAIT_LIMIT: 4;

  -- Cycles between rq_ready at the pin and the beats that it still lets in
  READY_LAG: 2;

  -- X3 takes a way that forwarding shows free even when the bank found the
  -- set full. Set false for the literal rule, which re-picks only when
  -- forwarding fills the way that the bank chose.
  FORWARD_FREED_WAY: true;

  -- A carried CAM hit is cancelled when its entry retires.
  CANCEL_ON_RETIRE: true;

type
  Node: scalarset(NODE_COUNT);
  Block: 0..BLOCK_COUNT - 1;
  Way: 0..WAY_COUNT - 1;
  Entry: 0..PAT_DEPTH - 1;
  QueueIndex: 0..QUEUE_DEPTH - 1;

  DirState: enum { DIR_I, DIR_S, DIR_E, DIR_M };
  DirEntry: record
    tag: Block;
    state: DirState;
    sharer: array[Node] of boolean;
  end;

  Update: record
    way: Way;
    value: DirEntry;
  end;

  Kind: enum { RQ_NONE, RQ_READ_SHARED, RQ_READ_EXCL, RQ_WRITEBACK, FW_EVICT, FW_REPLAY };

  BankResult: record
    hit: boolean;
    way: Way;
    value: DirEntry;
    valid: array[Way] of boolean;
  end;

  Stage: record
    valid: boolean;
    kind: Kind;
    node: Node;
    block: Block;
    entry: Entry;
    port_lost: boolean;
    cam: array[Entry] of boolean;
    cam_ahead1: boolean;
    cam_ahead2: boolean;
    bank: BankResult;
  end;

  EntryKind: enum { ENTRY_FREE, ENTRY_ACTIVE, ENTRY_FIRMWARE, ENTRY_EVICT };
  FirmwareStep: enum { STEP_EVICT, STEP_REPLAY, STEP_SENT };
  PatEntry: record
    kind: EntryKind;
    block: Block;
    node: Node;
    read_excl: boolean;
    waits_data: boolean;
    data_node: Node;
    has_data: boolean;
    victim: Block;
    step: FirmwareStep;
  end;

  Action: record
    valid: boolean;
    kind: Kind;
    block: Block;
    entry: Entry;
  end;

var
  sram: array[Way] of DirEntry;
  serial: array[Way] of DirEntry;
  queue: array[QueueIndex] of Update;
  queue_count: 0..QUEUE_DEPTH;
  written: Update;
  written_valid: boolean;

  d1: Stage;
  r2: Stage;
  x3: Stage;

  pat: array[Entry] of PatEntry;

  firmware: Action;
  firmware_wait: 0..15;
  ready: array[0..READY_LAG] of boolean;

-- Helpers

procedure ClearValue(var value: DirEntry);
begin
  undefine value;
  value.state := DIR_I;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function Holds(e: Entry; b: Block): boolean;
begin
  return pat[e].kind != ENTRY_FREE & pat[e].block = b;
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

function LowestFree(): Entry;
var chosen: Entry;
begin
  undefine chosen;
  for e: Entry do
    if pat[e].kind = ENTRY_FREE & isundefined(chosen) then
      chosen := e;
    end;
  end;
  return chosen;
end;

function InFlight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if d1.valid then count := count + 1; end;
  if r2.valid then count := count + 1; end;
  if x3.valid then count := count + 1; end;
  return count;
end;

function ActionInPipe(): boolean;
begin
  return (d1.valid & (d1.kind = FW_EVICT | d1.kind = FW_REPLAY))
       | (r2.valid & (r2.kind = FW_EVICT | r2.kind = FW_REPLAY))
       | (x3.valid & (x3.kind = FW_EVICT | x3.kind = FW_REPLAY));
end;

function Owner(value: DirEntry): Node;
var owner: Node;
begin
  for n: Node do
    if value.sharer[n] then
      owner := n;
    end;
  end;
  return owner;
end;

procedure SetOnly(var value: DirEntry; b: Block; s: DirState; n: Node);
begin
  value.tag := b;
  value.state := s;
  for m: Node do
    value.sharer[m] := (m = n);
  end;
end;

-- Bank read in R2: hit way, or lowest free way, or victim by tag bits
procedure BankRead(var stage: Stage);
var found: boolean;
begin
  alias result: stage.bank do
    result.hit := false;
    found := false;
    for w: Way do
      result.valid[w] := sram[w].state != DIR_I;
      if sram[w].state != DIR_I & sram[w].tag = stage.block then
        result.hit := true;
        result.way := w;
        found := true;
      end;
    end;
    if !found then
      for w: Way do
        if sram[w].state = DIR_I & !found then
          result.way := w;
          found := true;
        end;
      end;
    end;
    if !found then
      result.way := stage.block % WAY_COUNT;
    end;
    result.value := sram[result.way];
  end;
end;

procedure Enqueue(w: Way; value: DirEntry);
begin
  -- No update is ever dropped
  assert queue_count < QUEUE_DEPTH "directory update dropped";
  queue[queue_count].way := w;
  queue[queue_count].value := value;
  queue_count := queue_count + 1;
  serial[w] := value;
end;

procedure Retire(e: Entry);
begin
  undefine pat[e];
  pat[e].kind := ENTRY_FREE;
  if CANCEL_ON_RETIRE then
    if d1.valid then d1.cam[e] := false; end;
    if r2.valid then r2.cam[e] := false; end;
    if x3.valid then x3.cam[e] := false; end;
  end;
end;

-- X3: forwarding, checks against serial order, decision
procedure Execute();
var known: array[Way] of boolean;
    view: array[Way] of DirEntry;
    valid: array[Way] of boolean;
    hit: boolean;
    way: Way;
    found: boolean;
    value: DirEntry;
    e: Entry;
    hit_entry: Entry;
    cam_hit: boolean;
    o: Node;
begin
  alias stage: x3 do

  -- Resolve CAM hits
  cam_hit := false;
  for f: Entry do
    if stage.cam[f] then
      if pat[f].kind = ENTRY_FREE then
        error "request joins a retired entry";
      end;
      if pat[f].block != stage.block then
        error "CAM hit on an entry of another block";
      end;
      cam_hit := true;
      hit_entry := f;
    end;
  end;

  -- Retry cases for ring reads
  if stage.kind = RQ_READ_SHARED | stage.kind = RQ_READ_EXCL then
    if cam_hit | stage.port_lost | FreeEntries() <= PAT_RESERVE then
      return;
    end;
  end;
  if stage.kind = FW_EVICT & cam_hit then
    return;
  end;
  if stage.kind = FW_REPLAY & cam_hit then
    error "REPLAY hits another entry";
  end;
  if stage.kind = RQ_WRITEBACK & cam_hit then
    if pat[hit_entry].kind != ENTRY_FIRMWARE
       & pat[hit_entry].waits_data & pat[hit_entry].data_node = stage.node
       & !pat[hit_entry].has_data then
      pat[hit_entry].has_data := true;
    end;
    return;
  end;

  -- Forward every update that the lookup did not see
  for w: Way do
    known[w] := (w = stage.bank.way);
    valid[w] := stage.bank.valid[w];
    if known[w] then
      view[w] := stage.bank.value;
    else
      undefine view[w];
    end;
  end;
  if written_valid then
    known[written.way] := true;
    view[written.way] := written.value;
    valid[written.way] := written.value.state != DIR_I;
  end;
  for i: QueueIndex do
    if i < queue_count then
      known[queue[i].way] := true;
      view[queue[i].way] := queue[i].value;
      valid[queue[i].way] := queue[i].value.state != DIR_I;
    end;
  end;

  -- Check the forwarded view against serial execution
  for w: Way do
    if valid[w] != (serial[w].state != DIR_I) then
      error "forwarded valid bit differs from serial directory";
    end;
    if known[w] then
      if view[w].state != serial[w].state then
        error "forwarded way differs from serial directory";
      end;
      if view[w].state != DIR_I then
        if view[w].tag != serial[w].tag | view[w].sharer != serial[w].sharer then
          error "forwarded way differs from serial directory";
        end;
      end;
    end;
  end;

  -- Hit after forwarding
  hit := false;
  for w: Way do
    if known[w] & valid[w] then
      if view[w].tag = stage.block then
        hit := true;
        way := w;
      end;
    end;
  end;
  if hit != (exists w: Way do serial[w].state != DIR_I & serial[w].tag = stage.block end) then
    error "hit after forwarding differs from serial directory";
  end;

  -- Way for a miss
  if !hit then
    found := false;
    if !valid[stage.bank.way] & (FORWARD_FREED_WAY | !stage.bank.valid[stage.bank.way]) then
      way := stage.bank.way;
      found := true;
    end;
    if !found & (FORWARD_FREED_WAY | !stage.bank.valid[stage.bank.way]) then
      for w: Way do
        if !valid[w] & !found then
          way := w;
          found := true;
        end;
      end;
    end;
    if !found then
      way := stage.bank.way;
      if exists w: Way do serial[w].state = DIR_I end then
        error "set-full miss while a way is free";
      end;
    end;
  end;

  -- Writeback
  if stage.kind = RQ_WRITEBACK then
    if hit then
      if view[way].state != DIR_S & view[way].sharer[stage.node] then
        ClearValue(value);
        Enqueue(way, value);
      end;
    end;
    return;
  end;

  -- Eviction
  if stage.kind = FW_EVICT then
    if hit then
      e := LowestFree();
      if isundefined(e) then
        error "EVICT finds no free PAT entry";
      end;
      pat[e].kind := ENTRY_EVICT;
      pat[e].block := stage.block;
      pat[e].waits_data := view[way].state != DIR_S;
      if pat[e].waits_data then
        pat[e].data_node := Owner(view[way]);
        pat[e].has_data := false;
      end;
      ClearValue(value);
      Enqueue(way, value);
      stage.entry := e;
    end;
    return;
  end;

  -- Reads and replays
  if stage.kind = FW_REPLAY then
    e := stage.entry;
  else
    e := LowestFree();
    pat[e].block := stage.block;
    pat[e].node := stage.node;
    pat[e].read_excl := (stage.kind = RQ_READ_EXCL);
    stage.entry := e;
  end;
  alias entry: pat[e] do
    entry.kind := ENTRY_ACTIVE;
    entry.waits_data := false;
    undefine entry.data_node;
    undefine entry.has_data;
    undefine entry.victim;
    undefine entry.step;
    if hit then
      value := view[way];
      if value.state = DIR_S then
        if entry.read_excl then
          SetOnly(value, stage.block, DIR_M, entry.node);
        else
          value.sharer[entry.node] := true;
        end;
        Enqueue(way, value);
      else
        o := Owner(value);
        entry.waits_data := true;
        entry.data_node := o;
        entry.has_data := false;
        if o = entry.node then
          if entry.read_excl & value.state = DIR_E then
            value.state := DIR_M;
            Enqueue(way, value);
          end;
        elsif entry.read_excl then
          SetOnly(value, stage.block, DIR_M, entry.node);
          Enqueue(way, value);
        else
          value.state := DIR_S;
          value.sharer[entry.node] := true;
          Enqueue(way, value);
        end;
      end;
    elsif valid[way] then
      entry.kind := ENTRY_FIRMWARE;
      entry.victim := view[way].tag;
      entry.step := STEP_EVICT;
      undefine entry.waits_data;
    else
      if entry.read_excl then
        SetOnly(value, stage.block, DIR_M, entry.node);
      else
        SetOnly(value, stage.block, DIR_E, entry.node);
      end;
      Enqueue(way, value);
    end;
  end;
  end;
end;

-- One clock edge with the inputs of that edge

procedure Clock(request: boolean; kind: Kind; n: Node; b: Block; event: boolean; f: Entry);
var port_to_update: boolean;
    incoming: Stage;
    take_action: boolean;
    ready_next: boolean;
    value: DirEntry;
begin
  -- Retire or complete one entry
  if event then
    if pat[f].kind = ENTRY_ACTIVE | pat[f].kind = ENTRY_EVICT then
      if pat[f].waits_data & !pat[f].has_data then
        pat[f].has_data := true;
      else
        Retire(f);
      end;
    end;
  end;

  -- Decide in X3
  if x3.valid then
    Execute();
  end;

  -- Bank port for the request in D1
  port_to_update := !d1.valid;
  if d1.valid & QUEUE_DEPTH - queue_count < QUEUE_PORT_FREE then
    if d1.kind = RQ_READ_SHARED | d1.kind = RQ_READ_EXCL then
      d1.port_lost := true;
      port_to_update := true;
    end;
  end;

  -- Write the oldest update when the port is free
  written_valid := false;
  undefine written;
  if port_to_update & queue_count > 0 then
    written := queue[0];
    written_valid := true;
    sram[queue[0].way] := queue[0].value;
    for i: QueueIndex do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- Read the bank for the lookup
  if d1.valid & !port_to_update then
    BankRead(d1);
  end;

  -- Carry hits on the requests ahead to the entry that X3 gave
  if x3.valid & !isundefined(x3.entry) then
    if r2.valid & r2.cam_ahead1 then
      r2.cam[x3.entry] := true;
    end;
    if d1.valid & d1.cam_ahead2 then
      d1.cam[x3.entry] := true;
    end;
  end;
  if r2.valid then r2.cam_ahead1 := false; end;
  if d1.valid then d1.cam_ahead2 := false; end;

  -- Shift
  x3 := r2;
  r2 := d1;
  ClearStage(d1);

  -- Firmware-started action takes D1 unless P0 holds a writeback
  ClearStage(incoming);
  if request then
    incoming.valid := true;
    incoming.kind := kind;
    incoming.node := n;
    incoming.block := b;
  end;
  take_action := firmware.valid & !ActionInPipe() & !(request & kind = RQ_WRITEBACK);
  if take_action then
    d1.valid := true;
    d1.kind := firmware.kind;
    d1.block := firmware.block;
    if firmware.kind = FW_REPLAY then
      d1.entry := firmware.entry;
    end;
    undefine firmware;
    firmware.valid := false;
    firmware_wait := 0;
  else
    d1 := incoming;
    if firmware.valid then
      firmware_wait := firmware_wait + 1;
      assert firmware_wait <= FIRMWARE_WAIT_LIMIT + READY_LAG + 2 "firmware action starved";
    end;
  end;

  -- CAM compare in D1
  if d1.valid then
    d1.port_lost := false;
    for e: Entry do
      d1.cam[e] := Holds(e, d1.block);
    end;
    if d1.kind = FW_REPLAY then
      d1.cam[d1.entry] := false;
    end;
    d1.cam_ahead1 := r2.valid & r2.block = d1.block;
    d1.cam_ahead2 := x3.valid & x3.block = d1.block;
    -- A REPLAY ahead already holds its entry, which the CAM covers
    if r2.valid & r2.kind = FW_REPLAY then d1.cam_ahead1 := false; end;
    if x3.valid & x3.kind = FW_REPLAY then d1.cam_ahead2 := false; end;
  end;

  -- rq_ready
  ready_next := queue_count + InFlight() < READY_LIMIT
                & !(firmware.valid & firmware_wait >= FIRMWARE_WAIT_LIMIT);
  for i: 0..READY_LAG do
    if i < READY_LAG then
      ready[READY_LAG - i] := ready[READY_LAG - i - 1];
    end;
  end;
  ready[0] := ready_next;
end;

-- Environment: one edge per rule, with the request sampled at it

ruleset kind: Kind; n: Node; b: Block; event: boolean; f: Entry do
  rule "clock"
    (kind = RQ_NONE
     | ((kind = RQ_READ_SHARED | kind = RQ_READ_EXCL | kind = RQ_WRITEBACK) & ready[READY_LAG]))
    & (kind != RQ_NONE | b = 0)
    & (event | f = 0)
  ==>
  begin
    Clock(kind != RQ_NONE, kind, n, b, event, f);
  end;
end;

-- Firmware replies: EVICT of the victim, then REPLAY
ruleset e: Entry do
  rule "firmware reply arrives"
    !firmware.valid & pat[e].kind = ENTRY_FIRMWARE & pat[e].step != STEP_SENT
    & (pat[e].step = STEP_REPLAY | FreeEntries() > 0)
  ==>
  begin
    firmware.valid := true;
    if pat[e].step = STEP_EVICT then
      firmware.kind := FW_EVICT;
      firmware.block := pat[e].victim;
      pat[e].step := STEP_REPLAY;
    else
      firmware.kind := FW_REPLAY;
      firmware.entry := e;
      firmware.block := pat[e].block;
      pat[e].step := STEP_SENT;
    end;
    firmware_wait := 0;
  end;
end;

startstate
begin
  for w: Way do
    ClearValue(sram[w]);
    ClearValue(serial[w]);
  end;
  undefine queue;
  queue_count := 0;
  undefine written;
  written_valid := false;
  ClearStage(d1);
  ClearStage(r2);
  ClearStage(x3);
  for e: Entry do
    undefine pat[e];
    pat[e].kind := ENTRY_FREE;
  end;
  undefine firmware;
  firmware.valid := false;
  firmware_wait := 0;
  for i: 0..READY_LAG do
    ready[i] := true;
  end;
end;

-- Directory and PAT

function DrainedMatches(w: Way): boolean;
var value: DirEntry;
begin
  value := sram[w];
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].way = w then
        value := queue[i].value;
      end;
    end;
  end;
  if value.state != serial[w].state then
    return false;
  end;
  if value.state = DIR_I then
    return true;
  end;
  return value.tag = serial[w].tag & value.sharer = serial[w].sharer;
end;

invariant "bank and update queue hold the serial directory"
  forall w: Way do DrainedMatches(w) end;

invariant "no two ways hold one tag"
  forall v: Way do forall w: Way do
    (v != w & serial[v].state != DIR_I & serial[w].state != DIR_I) -> serial[v].tag != serial[w].tag
  end end
  & forall v: Way do forall w: Way do
    (v != w & sram[v].state != DIR_I & sram[w].state != DIR_I) -> sram[v].tag != sram[w].tag
  end end;

invariant "no two PAT entries hold one block"
  forall e: Entry do forall f: Entry do
    (e != f & pat[e].kind != ENTRY_FREE) -> !Holds(f, pat[e].block)
  end end;
