-- Peer-loss fence slice pipeline model

const
  PEERS: 2;
  ENTRIES: 2;
  EPOCHS: 4;
  REQUESTERS: 3;
  FABRIC_SLOTS: 3;

  -- Select a removed rule for a counterexample run, 0 for the design
  --   1  fence_in_chk: CHK ignores the update word of the same cycle
  --   2  alloc_no_recheck: ALLOC trusts CHK and does not check the peer again
  --   3  fence_in_chk and alloc_no_recheck together
  --   4  alloc_current_epoch: ALLOC stamps the current epoch and does not compare
  --   5  doom_freed_entry: the doom compare does not mask the entry being freed
  --   6  response_same_cycle: the response check ignores the update word of the same cycle
  --   7  alloc_epoch_wrap: ALLOC has no fence flag and relies on the epoch compare
  MUTATION: 0;

  -- Hold a fence flag in ALLOC, because the epoch compare alone misses a wrapped epoch
  ALLOC_FENCE_FLAG: MUTATION != 7;

  -- Run RMAP as its own stage, which takes longer than five minutes
  RMAP_STAGE: false;

type
  Peer: 0..PEERS-1;
  Entry: 0..ENTRIES-1;
  Epoch: 0..EPOCHS-1;
  Requester: scalarset(REQUESTERS);
  Slot: 0..FABRIC_SLOTS-1;
  SlotChoice: 0..FABRIC_SLOTS;
  Age: 0..ENTRIES-1;
  Op: enum { NONE, LOAD, STORE };
  Word: enum { IDLE, FENCE, REVIVE };
  Kind: enum { READ_REQUEST, RESPONSE };

  -- Load and atomic take the same path, so only loads are issued
  -- Fields after index are only read by checks
  StageRequest: record
    store: boolean;
    peer: Peer;
    requester: Requester;
    rejected: boolean;
    epoch: Epoch;
    index: Entry;
    fence_held: boolean;
    fenced: boolean;
  end;

  FabricMessage: record
    kind: Kind;
    peer: Peer;
    epoch: Epoch;
    index: Entry;
    requester: Requester;
    orphan: boolean;
    before_reset: boolean;
  end;

  TableEntry: record
    valid: boolean;
    doomed: boolean;
    peer: Peer;
    epoch: Epoch;
    requester: Requester;
    age: Age;
  end;

var
  stage_in: StageRequest;
  stage_rmap: StageRequest;
  stage_chk: StageRequest;
  stage_alloc: StageRequest;
  stage_out: StageRequest;
  table: array [Entry] of TableEntry;
  dead: array [Peer] of boolean;
  epoch: array [Peer] of Epoch;
  quiet: array [Peer] of boolean;
  holdoff: boolean;
  fabric: array [Slot] of FabricMessage;
  busy: array [Requester] of boolean;

-- Helpers
function full(request: StageRequest): boolean;
begin
  return !isundefined(request.peer);
end;

function slot_used(s: Slot): boolean;
begin
  return !isundefined(fabric[s].kind);
end;

function messages_in_flight(): 0..FABRIC_SLOTS * 2;
var
  count: 0..FABRIC_SLOTS * 2;
begin
  count := 0;
  for s: Slot do
    if slot_used(s) then
      count := count + 1;
    end;
  end;
  return count;
end;

function loads_in_pipeline(): 0..5;
var
  count: 0..5;
begin
  count := 0;
  if full(stage_in) & !stage_in.store then count := count + 1; end;
  if full(stage_rmap) & !stage_rmap.store then count := count + 1; end;
  if full(stage_chk) & !stage_chk.store then count := count + 1; end;
  if full(stage_alloc) & !stage_alloc.store then count := count + 1; end;
  if full(stage_out) & !stage_out.store then count := count + 1; end;
  return count;
end;

function holds(request: StageRequest; r: Requester): 0..1;
begin
  if full(request) then
    if request.requester = r then
      return 1;
    end;
  end;
  return 0;
end;

function holdings(r: Requester): 0..ENTRIES + 5;
var
  count: 0..ENTRIES + 5;
begin
  count := holds(stage_in, r) + holds(stage_rmap, r) + holds(stage_chk, r) + holds(stage_alloc, r);
  if full(stage_out) then
    if stage_out.store then
      count := count + holds(stage_out, r);
    end;
  end;
  for e: Entry do
    if table[e].valid & table[e].requester = r then
      count := count + 1;
    end;
  end;
  return count;
end;

function undrained(p: Peer): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].peer = p end;
end;

function peer_in_fabric(p: Peer): boolean;
begin
  return exists s: Slot do slot_used(s) & fabric[s].peer = p end;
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

function message_key(s: Slot): 0..1023;
var
  key: 0..1023;
begin
  if !slot_used(s) then
    return 1023;
  end;
  key := 0;
  if fabric[s].kind = RESPONSE then key := 512; end;
  key := key + fabric[s].peer * 128 + fabric[s].epoch * 32 + fabric[s].index * 16;
  if fabric[s].orphan then key := key + 2; end;
  if fabric[s].before_reset then key := key + 1; end;
  return key;
end;

-- Sort the fabric slots so that equal message sets give one state
procedure normalize();
var
  held: FabricMessage;
begin
  for pass: Slot do
    for i: Slot do
      if i + 1 < FABRIC_SLOTS then
        if message_key(i) > message_key(i + 1) then
          held := fabric[i];
          fabric[i] := fabric[i + 1];
          fabric[i + 1] := held;
        end;
      end;
    end;
  end;
end;

procedure clear_entry(e: Entry);
begin
  undefine table[e];
  table[e].valid := false;
  table[e].doomed := false;
end;

-- North response port
procedure answer(r: Requester);
begin
  assert busy[r] "answer to a requester with nothing outstanding";
  busy[r] := false;
  for s: Slot do
    if slot_used(s) & fabric[s].requester = r then
      fabric[s].orphan := true;
    end;
  end;
end;

procedure clear_state();
begin
  undefine stage_in;
  undefine stage_rmap;
  undefine stage_chk;
  undefine stage_alloc;
  undefine stage_out;
  undefine quiet;
  for e: Entry do
    clear_entry(e);
  end;
  for p: Peer do
    dead[p] := false;
    epoch[p] := 0;
  end;
  for r: Requester do
    busy[r] := false;
  end;
end;

startstate "reset"
begin
  clear_state();
  undefine fabric;
  holdoff := false;
end;

-- One clock cycle of the slice
-- The error turn stands for the round-robin pointer between a passing response and an immediate error
ruleset op: Op; p: Peer; word: Word; wp: Peer; response: SlotChoice; error_turn: boolean do
  rule "cycle"
    (op = NONE -> p = 0) &
    (op != NONE -> ((exists q: Requester do !busy[q] end) & !holdoff &
      (op = STORE | loads_in_pipeline() + messages_in_flight() < FABRIC_SLOTS))) &
    (word = IDLE -> wp = 0) &
    (word = FENCE -> !dead[wp]) &
    (word = REVIVE -> (dead[wp] & quiet[wp] & !undrained(wp))) &
    (response < FABRIC_SLOTS -> (slot_used(response) & fabric[response].kind = RESPONSE)) &
    (error_turn -> (response < FABRIC_SLOTS & full(stage_alloc) & stage_alloc.rejected))
  ==>
  var
    fence: boolean;
    fence_epoch: Epoch;
    port_busy: boolean;
    freed: array [Entry] of boolean;
    retire_found: boolean;
    message: FabricMessage;
    e: Entry;
    passes: boolean;
    alloc_moves: boolean;
    chk_moves: boolean;
    rmap_moves: boolean;
    in_moves: boolean;
    next_alloc: StageRequest;
    next_out: StageRequest;
    kill: boolean;
    found: boolean;
    free_index: Entry;
    bypass: boolean;
    chk_dead: boolean;
    chk_epoch: Epoch;
    newly_doomed: array [Entry] of boolean;
  begin
    fence := word = FENCE;
    fence_epoch := (epoch[wp] + 1) % EPOCHS;
    port_busy := false;
    for i: Entry do
      freed[i] := false;
      newly_doomed[i] := false;
    end;

    -- Send OUT to the crossbar
    if full(stage_out) then
      assert !stage_out.fenced & !dead[stage_out.peer] & stage_out.epoch = epoch[stage_out.peer]
        "request leaves OUT after its peer was fenced";
      if stage_out.store then
        busy[stage_out.requester] := false;
      else
        undefine message;
        message.kind := READ_REQUEST;
        message.peer := stage_out.peer;
        message.epoch := stage_out.epoch;
        message.index := stage_out.index;
        message.requester := stage_out.requester;
        message.orphan := false;
        message.before_reset := false;
        fabric_add(message);
      end;
    end;
    undefine stage_out;

    -- Retire the lowest doomed entry
    retire_found := false;
    for i: Entry do
      if table[i].doomed & !retire_found then
        assert table[i].valid "doomed entry not valid";
        retire_found := true;
        answer(table[i].requester);
        freed[i] := true;
        port_busy := true;
      end;
    end;

    -- Check one south response unless the retire engine or an immediate error owns the port
    if response < FABRIC_SLOTS & (holdoff | (!port_busy & !error_turn)) then
      message := fabric[response];
      undefine fabric[response];
      e := message.index;
      passes := !holdoff & table[e].valid & !table[e].doomed;
      passes := passes & table[e].peer = message.peer & table[e].epoch = message.epoch;
      passes := passes & message.epoch = epoch[message.peer];
      if MUTATION != 6 then
        passes := passes & !(fence & wp = message.peer);
      end;
      if passes then
        assert message.requester = table[e].requester & !message.orphan "stale response delivered";
        answer(table[e].requester);
        freed[e] := true;
        port_busy := true;
      end;
    end;

    -- Answer, drop or allocate in ALLOC
    alloc_moves := !full(stage_alloc);
    undefine next_out;
    if full(stage_alloc) then
      if stage_alloc.rejected then
        if !port_busy then
          answer(stage_alloc.requester);
          port_busy := true;
          alloc_moves := true;
        end;
      else
        kill := fence & wp = stage_alloc.peer;
        if MUTATION != 2 & MUTATION != 3 then
          kill := kill | dead[stage_alloc.peer];
          if MUTATION != 4 then
            kill := kill | epoch[stage_alloc.peer] != stage_alloc.epoch;
          end;
          if ALLOC_FENCE_FLAG then
            kill := kill | stage_alloc.fence_held;
          end;
        end;
        if MUTATION = 4 then
          stage_alloc.epoch := epoch[stage_alloc.peer];
        end;
        if stage_alloc.store then
          if kill then
            busy[stage_alloc.requester] := false;
          else
            next_out := stage_alloc;
          end;
          alloc_moves := true;
        else
          found := false;
          for i: Entry do
            if !table[i].valid & !found then
              found := true;
              free_index := i;
            end;
          end;
          if found then
            newly_doomed[free_index] := kill;
            stage_alloc.index := free_index;
            if !kill then
              next_out := stage_alloc;
            end;
            alloc_moves := true;
          end;
        end;
      end;
    end;

    -- Compare the fenced peer against every valid entry
    if fence then
      for i: Entry do
        if table[i].valid & table[i].peer = wp & (!freed[i] | MUTATION = 5) then
          newly_doomed[i] := true;
        end;
      end;
    end;

    -- Apply frees, dooms and the allocation
    for i: Entry do
      if freed[i] then
        clear_entry(i);
      end;
      if newly_doomed[i] & table[i].valid then
        table[i].doomed := true;
      end;
    end;
    if full(stage_alloc) & alloc_moves & !stage_alloc.rejected & !stage_alloc.store then
      e := stage_alloc.index;
      table[e].valid := true;
      table[e].doomed := newly_doomed[e];
      table[e].peer := stage_alloc.peer;
      table[e].epoch := stage_alloc.epoch;
      table[e].requester := stage_alloc.requester;
    end;
    if MUTATION = 5 then
      for i: Entry do
        if freed[i] & newly_doomed[i] then
          table[i].doomed := true;
        end;
      end;
    end;

    -- Age doomed entries
    for i: Entry do
      if table[i].doomed then
        if isundefined(table[i].age) then
          table[i].age := 0;
        else
          assert table[i].age < ENTRIES - 1 "doomed entry not retired within the drain bound";
          table[i].age := table[i].age + 1;
        end;
      end;
    end;

    -- Mark a request held in ALLOC
    if full(stage_alloc) & !alloc_moves then
      if fence & wp = stage_alloc.peer then
        stage_alloc.fenced := true;
        if ALLOC_FENCE_FLAG & !stage_alloc.rejected then
          stage_alloc.fence_held := true;
        end;
      end;
      next_alloc := stage_alloc;
    else
      undefine next_alloc;
    end;

    -- Check the peer in CHK
    chk_moves := !full(stage_chk);
    if full(stage_chk) then
      bypass := fence & wp = stage_chk.peer & MUTATION != 1 & MUTATION != 3;
      chk_dead := dead[stage_chk.peer] | bypass;
      chk_epoch := epoch[stage_chk.peer];
      if bypass then
        chk_epoch := fence_epoch;
      end;
      if stage_chk.store & chk_dead then
        busy[stage_chk.requester] := false;
        chk_moves := true;
      elsif alloc_moves then
        stage_chk.rejected := chk_dead;
        if !stage_chk.rejected then
          stage_chk.epoch := chk_epoch;
          if ALLOC_FENCE_FLAG then
            stage_chk.fence_held := false;
          end;
          stage_chk.fenced := fence & wp = stage_chk.peer;
        end;
        next_alloc := stage_chk;
        chk_moves := true;
      end;
    end;

    -- Advance RMAP and IN
    if RMAP_STAGE then
      rmap_moves := !full(stage_rmap) | chk_moves;
      in_moves := !full(stage_in) | rmap_moves;
      if chk_moves then
        stage_chk := stage_rmap;
      end;
      if rmap_moves then
        stage_rmap := stage_in;
      end;
    else
      in_moves := !full(stage_in) | chk_moves;
      if chk_moves then
        stage_chk := stage_in;
      end;
    end;
    if in_moves then
      undefine stage_in;
      -- Issue from any idle requester, which are alike under symmetry
      if op != NONE then
        for q: Requester do
          if !busy[q] & !full(stage_in) then
            stage_in.store := op = STORE;
            stage_in.peer := p;
            stage_in.requester := q;
            busy[q] := true;
          end;
        end;
      end;
    end;
    stage_alloc := next_alloc;
    stage_out := next_out;

    -- Write the update word into the shadow copy
    if fence then
      dead[wp] := true;
      epoch[wp] := fence_epoch;
      quiet[wp] := false;
    elsif word = REVIVE then
      dead[wp] := false;
      undefine quiet[wp];
    end;
    normalize();
  end;
end;

-- Remote peers and fabric
ruleset s: Slot do
  rule "peer answers"
    slot_used(s) & fabric[s].kind = READ_REQUEST
  ==>
  begin
    fabric[s].kind := RESPONSE;
    normalize();
  end;

  rule "message lost"
    slot_used(s) & dead[fabric[s].peer]
  ==>
  begin
    undefine fabric[s];
    normalize();
  end;
end;

-- Model the quiet time as the absence of any message of the dead peer
ruleset p: Peer do
  rule "quiet time passed"
    dead[p] & !quiet[p] & !peer_in_fabric(p)
  ==>
  begin
    quiet[p] := true;
  end;
end;

-- Fabric reset of the block
rule "fabric reset"
  true
==>
begin
  clear_state();
  for s: Slot do
    if slot_used(s) then
      fabric[s].orphan := true;
      fabric[s].before_reset := true;
    end;
  end;
  normalize();
  holdoff := true;
end;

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
      (!dead[table[e].peer] & table[e].epoch = epoch[table[e].peer])
  end;

invariant "each outstanding request held exactly once"
  forall r: Requester do
    busy[r] -> holdings(r) = 1
  end &
  forall r: Requester do
    !busy[r] -> holdings(r) = 0
  end;

liveness "every request answered and the table drained"
  (forall r: Requester do !busy[r] end) &
  (forall e: Entry do !table[e].valid end);
