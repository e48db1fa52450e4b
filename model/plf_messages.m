-- Peer-loss fence message model

const
  PEERS: 2;
  ENTRIES: 2;
  EPOCHS: 4;
  REQUESTERS: 2;
  SPINE_DEPTH: 2;
  FABRIC_SLOTS: 3;
  POISON: true;

  -- Select a removed rule for a counterexample run, 0 for the design
  --   1  reset_no_holdoff: south responses and requests pass right after a fabric reset
  --   2  revive_before_quiet: a revive does not wait for the quiet time
  --   3  revive_undrained: a revive does not wait for the peer's entries to drain
  --   4  doom_skip: a decision word does not doom the peer's entries
  MUTATION: 0;

type
  Peer: 0..PEERS-1;
  Entry: 0..ENTRIES-1;
  Epoch: 0..EPOCHS-1;
  Requester: 0..REQUESTERS-1;
  Slot: scalarset(FABRIC_SLOTS);
  SpineIndex: 0..SPINE_DEPTH-1;
  Op: enum { LOAD, STORE, ATOMIC };
  Kind: enum { READ_REQUEST, STORE_REQUEST, RESPONSE };

  -- Fields after index are not in the header and are only read by checks
  FabricMessage: record
    kind: Kind;
    peer: Peer;
    epoch: Epoch;
    index: Entry;
    requester: Requester;
    orphan: boolean;
    before_reset: boolean;
  end;

  UpdateWord: record
    decision: boolean;
    peer: Peer;
    epoch: Epoch;
    dead: boolean;
  end;

  TableEntry: record
    valid: boolean;
    doomed: boolean;
    poisoned: boolean;
    peer: Peer;
    epoch: Epoch;
    requester: Requester;
  end;

var
  master_dead: array [Peer] of boolean;
  master_epoch: array [Peer] of Epoch;
  quiet: array [Peer] of boolean;
  spine: array [SpineIndex] of UpdateWord;
  spine_count: 0..SPINE_DEPTH;
  shadow_dead: array [Peer] of boolean;
  shadow_epoch: array [Peer] of Epoch;
  table: array [Entry] of TableEntry;
  holdoff: boolean;
  fabric: array [Slot] of FabricMessage;
  waiting: array [Requester] of boolean;

-- Fabric slots
function slot_used(s: Slot): boolean;
begin
  return !isundefined(fabric[s].kind);
end;

function fabric_full(): boolean;
begin
  return forall s: Slot do slot_used(s) end;
end;

procedure fabric_add(message: FabricMessage);
begin
  for s: Slot do
    if !slot_used(s) then
      fabric[s] := message;
      return;
    end;
  end;
  error "fabric overflow";
end;

function peer_in_fabric(p: Peer): boolean;
begin
  return exists s: Slot do slot_used(s) & fabric[s].peer = p end;
end;

-- Table
procedure clear_entry(e: Entry);
begin
  undefine table[e];
  table[e].valid := false;
  table[e].doomed := false;
  table[e].poisoned := false;
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do !table[e].valid & !table[e].poisoned end;
end;

function peer_undrained(p: Peer): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].peer = p end;
end;

-- Spine
function spine_has(p: Peer): boolean;
begin
  return exists i: SpineIndex do i < spine_count & spine[i].peer = p end;
end;

procedure spine_push(decision: boolean; p: Peer);
begin
  assert spine_count < SPINE_DEPTH "spine overflow";
  spine[spine_count].decision := decision;
  spine[spine_count].peer := p;
  spine[spine_count].epoch := master_epoch[p];
  spine[spine_count].dead := master_dead[p];
  spine_count := spine_count + 1;
end;

-- Answers to requesters
procedure release(r: Requester);
begin
  waiting[r] := false;
  for s: Slot do
    if slot_used(s) & fabric[s].kind != STORE_REQUEST & fabric[s].requester = r then
      fabric[s].orphan := true;
    end;
  end;
end;

procedure answer(r: Requester);
begin
  assert waiting[r] "answer to a requester with nothing outstanding";
  release(r);
end;

startstate "reset"
begin
  undefine quiet;
  undefine spine;
  undefine fabric;
  for p: Peer do
    master_dead[p] := false;
    master_epoch[p] := 0;
    shadow_dead[p] := false;
    shadow_epoch[p] := 0;
  end;
  spine_count := 0;
  for e: Entry do
    clear_entry(e);
  end;
  for r: Requester do
    waiting[r] := false;
  end;
  holdoff := false;
end;

-- Requester and slice request path
ruleset r: Requester; op: Op; p: Peer; refused: boolean do
  rule "request"
    !waiting[r] & !holdoff &
    (refused | shadow_dead[p] | (!fabric_full() & (op = STORE | free_entry_exists())))
  ==>
  var
    message: FabricMessage;
  begin
    -- Answer or drop at the check
    if refused | shadow_dead[p] then
      if op != STORE then
        waiting[r] := true;
        answer(r);
      end;
      return;
    end;

    -- Stamp and forward
    undefine message;
    message.peer := p;
    message.epoch := shadow_epoch[p];
    message.before_reset := false;
    if op = STORE then
      message.kind := STORE_REQUEST;
    else
      message.kind := READ_REQUEST;
      message.requester := r;
      message.orphan := false;
      for e: Entry do
        if !isundefined(message.index) then
        elsif !table[e].valid & !table[e].poisoned then
          table[e].valid := true;
          table[e].doomed := false;
          table[e].peer := p;
          table[e].epoch := shadow_epoch[p];
          table[e].requester := r;
          message.index := e;
        end;
      end;
      waiting[r] := true;
    end;
    fabric_add(message);
  end;
end;

-- Remote peers and fabric
ruleset s: Slot do
  rule "peer answers"
    slot_used(s) & fabric[s].kind = READ_REQUEST
  ==>
  begin
    fabric[s].kind := RESPONSE;
  end;

  rule "peer takes store"
    slot_used(s) & fabric[s].kind = STORE_REQUEST
  ==>
  begin
    undefine fabric[s];
  end;

  rule "message lost"
    slot_used(s)
  ==>
  begin
    undefine fabric[s];
  end;
end;

-- Slice response check
ruleset s: Slot; lost_payload: boolean do
  rule "south response"
    slot_used(s) & fabric[s].kind = RESPONSE & (POISON | !lost_payload)
  ==>
  var
    e: Entry;
    p: Peer;
    passes: boolean;
  begin
    e := fabric[s].index;
    p := fabric[s].peer;
    passes := !holdoff | MUTATION = 1;
    passes := passes & table[e].valid & !table[e].doomed;
    passes := passes & table[e].peer = p & table[e].epoch = fabric[s].epoch;
    passes := passes & table[e].epoch = shadow_epoch[p];

    -- Deliver or drop as stale
    if passes then
      if lost_payload then
        release(table[e].requester);
        clear_entry(e);
        table[e].poisoned := true;
      else
        assert fabric[s].requester = table[e].requester & !fabric[s].orphan "stale response delivered";
        answer(table[e].requester);
        clear_entry(e);
      end;
    end;
    undefine fabric[s];
  end;
end;

-- Retire engine
ruleset e: Entry; lost_payload: boolean do
  rule "retire"
    table[e].doomed & (POISON | !lost_payload)
  ==>
  begin
    assert table[e].valid "doomed entry not valid";
    if lost_payload then
      release(table[e].requester);
      clear_entry(e);
      table[e].poisoned := true;
    else
      answer(table[e].requester);
      clear_entry(e);
    end;
  end;
end;

-- Poison cleared by software
ruleset e: Entry do
  rule "clear poison"
    table[e].poisoned
  ==>
  begin
    table[e].poisoned := false;
  end;
end;

-- Fence sequencer
ruleset p: Peer do
  rule "fence"
    !master_dead[p] & spine_count < SPINE_DEPTH
  ==>
  begin
    master_dead[p] := true;
    master_epoch[p] := (master_epoch[p] + 1) % EPOCHS;
    quiet[p] := false;
    spine_push(true, p);
  end;

  rule "revive"
    master_dead[p] & spine_count < SPINE_DEPTH &
    (quiet[p] | MUTATION = 2) & (!peer_undrained(p) | MUTATION = 3)
  ==>
  begin
    master_dead[p] := false;
    undefine quiet[p];
    spine_push(true, p);
  end;

  rule "refresh"
    spine_count = 0
  ==>
  begin
    spine_push(false, p);
  end;

  -- Model the quiet time as the absence of any message of the dead peer
  rule "quiet time passed"
    master_dead[p] & !quiet[p] & !peer_in_fabric(p) & !spine_has(p)
  ==>
  begin
    quiet[p] := true;
  end;
end;

-- Slice shadow copy
rule "update word"
  spine_count > 0
==>
var
  word: UpdateWord;
  p: Peer;
begin
  word := spine[0];
  p := word.peer;
  for i: SpineIndex do
    if i + 1 < spine_count then
      spine[i] := spine[i + 1];
    end;
  end;
  spine_count := spine_count - 1;
  undefine spine[spine_count];

  if !word.decision then
    assert shadow_dead[p] = word.dead & shadow_epoch[p] = word.epoch "refresh word disagrees with shadow copy";
  elsif word.dead then
    assert !shadow_dead[p] "fence of a dead peer";
    assert word.epoch = (shadow_epoch[p] + 1) % EPOCHS "epoch skipped";
    shadow_dead[p] := true;
    shadow_epoch[p] := word.epoch;
    for e: Entry do
      if table[e].valid & table[e].peer = p & MUTATION != 4 then
        table[e].doomed := true;
      end;
    end;
  else
    assert shadow_dead[p] "revive of a live peer";
    assert word.epoch = shadow_epoch[p] "revive changed the epoch";
    shadow_dead[p] := false;
  end;
end;

-- Fabric reset of the block
rule "fabric reset"
  true
==>
begin
  undefine quiet;
  undefine spine;
  for p: Peer do
    master_dead[p] := false;
    master_epoch[p] := 0;
    shadow_dead[p] := false;
    shadow_epoch[p] := 0;
  end;
  spine_count := 0;
  for e: Entry do
    clear_entry(e);
  end;
  for r: Requester do
    waiting[r] := false;
  end;
  for s: Slot do
    if slot_used(s) then
      fabric[s].before_reset := true;
      if fabric[s].kind != STORE_REQUEST then
        fabric[s].orphan := true;
      end;
    end;
  end;
  holdoff := MUTATION != 1;
end;

-- Model the quiet time after reset as the absence of older messages
rule "reset quiet time passed"
  holdoff & !(exists s: Slot do slot_used(s) & fabric[s].before_reset end)
==>
begin
  holdoff := false;
end;

-- Properties
invariant "live entry carries the current epoch"
  forall e: Entry do
    (table[e].valid & !table[e].doomed) ->
      (!shadow_dead[table[e].peer] & table[e].epoch = shadow_epoch[table[e].peer])
  end;

invariant "entry held only for a waiting requester"
  forall e: Entry do
    table[e].valid -> waiting[table[e].requester]
  end;

invariant "waiting requester holds exactly one entry"
  forall r: Requester do
    waiting[r] -> (exists e: Entry do table[e].valid & table[e].requester = r end) &
      !(exists e: Entry do exists f: Entry do
        e != f & table[e].valid & table[f].valid & table[e].requester = r & table[f].requester = r
      end end)
  end;

invariant "outstanding request in the fabric holds its entry"
  forall s: Slot do
    (slot_used(s) & fabric[s].kind = READ_REQUEST & !fabric[s].orphan) ->
      table[fabric[s].index].valid
  end;

liveness "every request answered and the table drained"
  (forall r: Requester do !waiting[r] end) &
  (forall e: Entry do !table[e].valid end);
