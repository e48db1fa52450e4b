// Peer-loss fence reference model

package plf_ref_pkg;

  localparam int PEERS = 64;
  localparam int SLICES = 4;
  localparam int PORTS = 4;
  localparam int REGIONS = 256;
  localparam int GROUPS = 1024;
  localparam int REDUCTIONS = 64;
  localparam int TABLE_MAX = 128;
  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_ATOMIC = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [3:0] STATUS_FENCED = 4'd8;
  localparam logic [3:0] STATUS_RETIRED = 4'd9;
  localparam logic [3:0] STATUS_REFUSED = 4'd10;
  localparam logic [3:0] STATUS_PAYLOAD = 4'd11;

  // Slack of the model against pipelines that the interface leaves open
  localparam int TICK_SLACK = 40;
  localparam int LINK_DELAY = 30;
  localparam int ARRIVAL_DELAY = 16;
  localparam int CLOSE_DELAY = 32;
  localparam int SWEEP_DELAY = 2 * REDUCTIONS + 48;
  localparam int REVIVE_DELAY = 48;
  localparam int REVIVE_EARLIEST = 15;
  localparam int LOOKUP_LATENCY = 10;

  // Register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PARAMS = 16'h0004;
  localparam logic [15:0] REG_TIMEOUT = 16'h0008;
  localparam logic [15:0] REG_QUIET = 16'h000C;
  localparam logic [15:0] REG_MONITOR_LO = 16'h0010;
  localparam logic [15:0] REG_MONITOR_HI = 16'h0014;
  localparam logic [15:0] REG_DEAD_LO = 16'h0018;
  localparam logic [15:0] REG_DEAD_HI = 16'h001C;
  localparam logic [15:0] REG_EPOCH = 16'h0020;
  localparam logic [15:0] REG_HOME = 16'h0040;
  localparam logic [15:0] REG_COMMAND = 16'h0060;
  localparam logic [15:0] REG_CMD_STATUS = 16'h0064;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0068;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h006C;
  localparam logic [15:0] REG_HOLDOFF = 16'h0070;
  localparam logic [15:0] REG_TICKS = 16'h0074;
  localparam logic [15:0] SLICE_BASE = 16'h4000;
  localparam logic [15:0] SLICE_REGS = 16'h0400;
  localparam logic [15:0] SL_STATUS = 16'h00;
  localparam logic [15:0] SL_STALE = 16'h04;
  localparam logic [15:0] SL_DROP = 16'h08;
  localparam logic [15:0] SL_SINGLE = 16'h0C;
  localparam logic [15:0] SL_DOUBLE = 16'h10;
  localparam logic [15:0] SL_POISON = 16'h14;
  localparam logic [15:0] SL_IN_USE = 16'h18;
  localparam logic [15:0] SL_INJECT = 16'h1C;
  localparam logic [15:0] GROUP_BASE = 16'h8000;
  localparam logic [15:0] PRUNER_BASE = 16'hA000;
  localparam logic [15:0] PR_STATUS = 16'h00;
  localparam logic [15:0] PR_DROP = 16'h04;
  localparam logic [15:0] PR_OPEN_LO = 16'h08;
  localparam logic [15:0] PR_OPEN_HI = 16'h0C;
  localparam logic [15:0] PR_SWEEP = 16'h10;

  localparam logic [31:0] ID_VALUE = 32'h504C4601;

  longint now;
  int unsigned errors;
  int unsigned error_limit = 40;

  // Report a mismatch
  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", now, text);
  endfunction

  function automatic logic [15:0] region_address(int slice, int region);
    return SLICE_BASE + 16'(slice * 16'h1000) + 16'(region * 4);
  endfunction

  function automatic logic [15:0] slice_register(int slice, logic [15:0] offset);
    return SLICE_BASE + 16'(slice * 16'h1000) + SLICE_REGS + offset;
  endfunction

  function automatic logic [15:0] group_address(int group, bit high);
    return GROUP_BASE + 16'(group * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic int popcount(logic [63:0] value);
    int total = 0;
    for (int i = 0; i < 64; i++)
      total += int'(value[i]);
    return total;
  endfunction

  // Region word fields
  function automatic bit region_allows(logic [31:0] word, logic [1:0] op);
    if (!word[0])
      return 0;
    case (op)
      OP_LOAD: return word[1];
      OP_STORE: return word[2];
      OP_ATOMIC: return word[3];
      default: return 0;
    endcase
  endfunction

  // SEC-DED outcome of one payload word under ECC_INJECT
  function automatic int word_errors(logic [19:0] inject, int word);
    bit flip_a = word == 0 ? inject[16] : inject[18];
    bit flip_b = word == 0 ? inject[17] : inject[19];
    if (flip_a && flip_b && inject[5:0] == inject[13:8])
      return 0;
    return int'(flip_a) + int'(flip_b);
  endfunction

  // Pseudo-random numbers, independent of the simulator
  class plf_ref_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value = next();
      return limit == 0 ? 0 : int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // A value that changes at a time known only within a window
  typedef struct {
    longint lo;
    longint hi;
    logic [63:0] value;
  } version_t;

  class plf_ref_history;
    version_t versions[$];

    function new(logic [63:0] value);
      restart(-1, value);
    endfunction

    function void restart(longint at, logic [63:0] value);
      version_t first;
      first.lo = at;
      first.hi = at;
      first.value = value;
      versions.delete();
      versions.push_back(first);
    endfunction

    // New value from somewhere in [lo, hi), certain from hi
    function void change(longint lo, longint hi, logic [63:0] value);
      version_t next_version;
      next_version.lo = lo;
      next_version.hi = hi;
      next_version.value = value;
      while (versions.size() > 4 && versions[1].hi < lo - 200000)
        void'(versions.pop_front());
      versions.push_back(next_version);
    endfunction

    function void settle_at(longint hi);
      versions[$].hi = hi;
    endfunction

    function void drop_latest();
      if (versions.size() > 1)
        void'(versions.pop_back());
    endfunction

    function logic [63:0] latest();
      return versions[$].value;
    endfunction

    function longint settled();
      return versions[$].hi;
    endfunction

    // Collect each value that can be in effect at some time in [a, b]
    function void possible(longint a, longint b, ref logic [63:0] values[$]);
      values.delete();
      for (int i = 0; i < versions.size(); i++) begin
        longint start = versions[i].lo;
        longint stop = i + 1 < versions.size() ? versions[i + 1].hi : FOREVER;
        if (start <= b && stop > a)
          values.push_back(versions[i].value);
      end
    endfunction
  endclass

  // One request header accepted on the north pins
  class plf_ref_request;
    int slice;
    logic [127:0] hdr;
    logic [1:0] op;
    logic [11:0] tag;
    logic [15:0] ret;
    logic [47:0] addr;
    logic [7:0] region;
    longint accepted;
    bit resolved;
    bit forwarded;
    bit local_request;
    bit entry_held;
    longint forward_cycle;
    int peer;
    logic [3:0] epoch;
    int index;
    bit answered;
    longint answer_cycle;
    logic [3:0] answer_status;
    logic [95:0] responses[$];
    bit response_certain;
    bit response_passed;
    logic [19:0] inject;
    bit poisoned;
    bit hold_response;
  endclass

  // Liveness monitor, fence sequencer and every shadow copy
  class plf_ref_fence;
    plf_ref_history state[PEERS];
    bit dead[PEERS];
    logic [3:0] epoch[PEERS];
    logic [63:0] monitor;
    logic [3:0] home[PEERS];
    int unsigned timeout;
    int unsigned quiet;
    int unsigned count[PEERS];
    longint death_lo[PEERS];
    longint death_hi[PEERS];
    longint ticks[$];
    int unsigned deaths;
    longint last_death;
    bit sweeps_exact;
    bit death_irq;
    bit refuse_irq;
    logic [5:0] refused_peer;
    longint recent_kills[$];

    function new();
      for (int p = 0; p < PEERS; p++)
        state[p] = new(0);
      reset(-1);
    endfunction

    function void reset(longint at);
      for (int p = 0; p < PEERS; p++) begin
        state[p].restart(at, 0);
        dead[p] = 0;
        epoch[p] = 0;
        home[p] = 0;
        count[p] = 0;
        death_lo[p] = at;
        death_hi[p] = at;
      end
      monitor = 0;
      timeout = 1000;
      quiet = 65535;
      ticks.delete();
      deaths = 0;
      last_death = -100000;
      sweeps_exact = 1;
      death_irq = 0;
      refuse_irq = 0;
      refused_peer = 0;
      recent_kills.delete();
    endfunction

    function logic [63:0] pack(bit is_dead, logic [3:0] value);
      return {59'b0, is_dead, value};
    endfunction

    // Deaths that can still wait in the sequencer at the given cycle
    function int queued_kills(longint at);
      int total = 0;
      foreach (recent_kills[i])
        if (recent_kills[i] >= at - 2 * PEERS)
          total++;
      return total;
    endfunction

    // Record a death that reaches the shadow copies in [lo, hi)
    function bit kill(int p, longint lo, longint hi);
      int queued = 0;
      if (dead[p])
        return 0;
      while (recent_kills.size() > 0 && recent_kills[0] < lo - 2 * PEERS)
        void'(recent_kills.pop_front());
      queued = recent_kills.size();
      recent_kills.push_back(lo);
      hi = hi + queued;
      dead[p] = 1;
      epoch[p] = epoch[p] + 4'd1;
      count[p] = 0;
      death_lo[p] = lo;
      death_hi[p] = hi;
      state[p].change(lo, hi, pack(1, epoch[p]));
      if (deaths != 0 && lo - last_death < REDUCTIONS + 48)
        sweeps_exact = 0;
      deaths++;
      last_death = hi;
      death_irq = 1;
      return 1;
    endfunction

    function void revive(int p, longint lo, longint hi);
      dead[p] = 0;
      count[p] = 0;
      state[p].change(lo, hi, pack(0, epoch[p]));
    endfunction

    // Take back a passed revive that was never decided
    function void withdraw_revive(int p);
      state[p].drop_latest();
      dead[p] = 1;
    endfunction

    // Take back a passed revive that a later fence of its peer refuses
    function void refuse_revive(int p);
      withdraw_revive(p);
      refuse_irq = 1;
      refused_peer = 6'(p);
    endfunction

    function void states(int p, longint a, longint b, ref logic [63:0] values[$]);
      state[p].possible(a, b, values);
    endfunction

    function bit dead_possible(int p, longint a, longint b);
      logic [63:0] values[$];
      state[p].possible(a, b, values);
      foreach (values[i])
        if (values[i][4])
          return 1;
      return 0;
    endfunction

    function bit live_possible(int p, longint a, longint b);
      logic [63:0] values[$];
      state[p].possible(a, b, values);
      foreach (values[i])
        if (!values[i][4])
          return 1;
      return 0;
    endfunction

    // Live with this epoch at some time in [a, b]
    function bit epoch_possible(int p, longint a, longint b, logic [3:0] value);
      logic [63:0] values[$];
      state[p].possible(a, b, values);
      foreach (values[i])
        if (!values[i][4] && values[i][3:0] == value)
          return 1;
      return 0;
    endfunction

    // Dead or on another epoch at some time in [a, b]
    function bit fenced_possible(int p, longint a, longint b, logic [3:0] value);
      logic [63:0] values[$];
      state[p].possible(a, b, values);
      foreach (values[i])
        if (values[i][4] || values[i][3:0] != value)
          return 1;
      return 0;
    endfunction

    // A death of the peer that certainly reached the shadow copies inside [a, b]
    function bit death_within(int p, longint a, longint b);
      foreach (state[p].versions[i])
        if (state[p].versions[i].value[4] && state[p].versions[i].lo >= a && state[p].versions[i].hi <= b)
          return 1;
      return 0;
    endfunction

    function bit settled(int p, longint at);
      return state[p].settled() <= at;
    endfunction

    function int ticks_between(longint a, longint b);
      int total = 0;
      foreach (ticks[i])
        if (ticks[i] > a && ticks[i] < b)
          total++;
      return total;
    endfunction

    // Advance the timeout counters at a tick and return the peers that time out
    function logic [63:0] tick(longint at);
      logic [63:0] expired = 0;
      ticks.push_back(at);
      for (int p = 0; p < PEERS; p++) begin
        if (dead[p] || monitor[p]) begin
          if (count[p] < 65535)
            count[p]++;
        end
        if (!dead[p] && monitor[p] && count[p] >= timeout)
          expired[p] = 1;
      end
      return expired;
    endfunction

    function void heartbeat(int p);
      if (!dead[p])
        count[p] = 0;
    endfunction

    function logic [63:0] link_victims(logic [15:0] link_up);
      logic [63:0] victims = 0;
      for (int p = 0; p < PEERS; p++)
        if (!dead[p] && monitor[p] && !link_up[home[p]])
          victims[p] = 1;
      return victims;
    endfunction

    // Outcome of a revive decided near the given cycle: 1 passes, 0 refused, -1 not certain
    function int revive_outcome(int p, longint at, bit busy_certain, bit busy_possible);
      int sure_ticks;
      int any_ticks;
      if (!dead[p])
        return settled(p, at - 8) ? 0 : -1;
      if (busy_certain)
        return 0;
      sure_ticks = ticks_between(death_hi[p] + TICK_SLACK, at - TICK_SLACK);
      any_ticks = ticks_between(death_lo[p] - TICK_SLACK - 8, at + TICK_SLACK);
      if (any_ticks < int'(quiet) + 1)
        return 0;
      if (sure_ticks >= int'(quiet) + 1 && !busy_possible)
        return 1;
      return -1;
    endfunction
  endclass

  // Transaction-table slice and its region map
  class plf_ref_slice;
    int id;
    int entries;
    plf_ref_fence fence;
    plf_ref_history region[REGIONS];
    plf_ref_request by_tag[int];
    plf_ref_request pending[$];
    plf_ref_request entry[TABLE_MAX];
    plf_ref_request poisoned[$];
    logic [19:0] inject;
    int unsigned sent;
    int unsigned passed;
    int unsigned drops;
    int unsigned ecc_single;
    int unsigned ecc_double;
    bit [3:0] status;
    bit poison_seen;
    longint holdoff_until;
    longint region_write_lo;
    longint region_write_hi;
    bit previous_forwarded;
    longint last_forward;
    longint north_low;

    function new(int slice_id, plf_ref_fence unit_fence);
      id = slice_id;
      fence = unit_fence;
      entries = TABLE_MAX;
      for (int r = 0; r < REGIONS; r++)
        region[r] = new(0);
      reset(-1);
    endfunction

    function void reset(longint at);
      for (int r = 0; r < REGIONS; r++)
        region[r].restart(at, 0);
      by_tag.delete();
      pending.delete();
      poisoned.delete();
      for (int i = 0; i < TABLE_MAX; i++)
        entry[i] = null;
      inject = 0;
      clear_counts();
      status = 0;
      poison_seen = 0;
      holdoff_until = FOREVER;
      region_write_lo = FOREVER;
      region_write_hi = -1;
      previous_forwarded = 0;
      last_forward = at;
      north_low = at;
    endfunction

    function void clear_counts();
      sent = 0;
      passed = 0;
      drops = 0;
      ecc_single = 0;
      ecc_double = 0;
    endfunction

    function string name(plf_ref_request r);
      return $sformatf("slice %0d tag 0x%03h (op %0d, region %0d, accepted %0d)", id, r.tag, r.op,
                       r.region, r.accepted);
    endfunction

    function bit tag_free(logic [11:0] tag);
      return !by_tag.exists(int'(tag));
    endfunction

    function void accept(plf_ref_request r);
      if (by_tag.exists(int'(r.tag)))
        fail($sformatf("slice %0d: bench reused tag 0x%03h", id, r.tag));
      by_tag[int'(r.tag)] = r;
      pending.push_back(r);
    endfunction

    // True while the entry certainly stays allocated
    function bit entry_certain(plf_ref_request r);
      if (r == null)
        return 0;
      if (r.poisoned)
        return 1;
      if (r.answered || r.responses.size() != 0)
        return 0;
      return !fence.fenced_possible(r.peer, r.accepted, now, r.epoch);
    endfunction

    function bit entry_possible(plf_ref_request r);
      if (r == null)
        return 0;
      if (r.poisoned)
        return 1;
      return !r.answered && !r.response_certain;
    endfunction

    function int busy_certain();
      int total = 0;
      for (int i = 0; i < TABLE_MAX; i++)
        if (entry_certain(entry[i]))
          total++;
      return total;
    endfunction

    function int busy_possible();
      int total = 0;
      for (int i = 0; i < TABLE_MAX; i++)
        if (entry_possible(entry[i]))
          total++;
      return total;
    endfunction

    // True if some entry of the peer can be undrained; a poisoned entry does not hold a revive back
    function bit peer_busy_possible(int p);
      for (int i = 0; i < TABLE_MAX; i++) begin
        plf_ref_request r = entry[i];
        if (r != null) begin
          if (entry_possible(r) && !r.poisoned && r.peer == p)
            return 1;
        end
      end
      return 0;
    endfunction

    function bit peer_busy_certain(int p);
      for (int i = 0; i < TABLE_MAX; i++) begin
        plf_ref_request r = entry[i];
        if (r != null) begin
          if (r.peer == p && !r.poisoned && !r.answered && r.responses.size() == 0)
            return 1;
        end
      end
      return 0;
    endfunction

    // Region words that a request resolved at the given cycle can have read. One that was not forwarded four
    // cycles after it was read has stalled, and it can have waited in the input stage while a write took the map.
    function void map_words(plf_ref_request r, longint resolved, ref logic [63:0] words[$]);
      longint read_by = resolved - 4;
      if (read_by <= r.accepted + 1)
        read_by = r.accepted;
      region[r.region].possible(r.accepted, read_by, words);
    endfunction

    // A store that is dropped rather than forwarded
    function bit drop_possible(plf_ref_request r, longint upto);
      logic [63:0] words[$];
      map_words(r, upto, words);
      foreach (words[i]) begin
        if (!region_allows(words[i][31:0], r.op))
          return 1;
        if (words[i][4] && fence.dead_possible(int'(words[i][10:5]), r.accepted + 1, upto))
          return 1;
      end
      return 0;
    endfunction

    function void not_forwarded(plf_ref_request r);
      r.resolved = 1;
      if (r.op == OP_STORE) begin
        if (!drop_possible(r, now))
          fail($sformatf("%s: store was not forwarded", name(r)));
        drops++;
        status[0] = 1;
        void'(by_tag.delete(int'(r.tag)));
      end
    endfunction

    // Header seen on xb_req, with alloc_from bounding its allocation cycle when the crossbar has not stalled
    function plf_ref_request forward(logic [127:0] hdr, bit exact_latency, longint alloc_from);
      plf_ref_request r = null;
      int tag = int'(hdr[15:4]);
      logic [63:0] words[$];
      bit ok = 0;
      bit as_entry = 0;
      bit as_local = 0;
      int index = int'(hdr[48:42]);
      int peer = int'(hdr[37:32]);
      logic [3:0] stamped = hdr[41:38];
      longint waited_from;
      longint checked_from;
      while (pending.size() > 0) begin
        plf_ref_request head = pending.pop_front();
        if (head.resolved) begin
          previous_forwarded = 0;
          continue;
        end
        if (head.tag == hdr[15:4]) begin
          r = head;
          break;
        end
        not_forwarded(head);
        previous_forwarded = 0;
      end
      if (r == null) begin
        fail($sformatf("slice %0d: unexpected request forwarded, tag 0x%03h hdr %h", id, tag, hdr));
        return null;
      end
      r.resolved = 1;
      r.forwarded = 1;
      r.forward_cycle = now;
      if (now >= region_write_lo && r.accepted <= region_write_hi)
        exact_latency = 0;
      if (now - r.accepted < 5 || (exact_latency && now - r.accepted != 5))
        fail($sformatf("%s: forwarded after %0d cycles", name(r), now - r.accepted));
      if (hdr[31:0] != r.hdr[31:0] || hdr[127:49] != r.hdr[127:49])
        fail($sformatf("%s: forwarded header %h, offered %h", name(r), hdr, r.hdr));
      checked_from = alloc_from > r.accepted ? alloc_from : r.accepted + 1;
      map_words(r, now, words);
      foreach (words[i]) begin
        logic [31:0] word = words[i][31:0];
        if (!region_allows(word, r.op))
          continue;
        if (!word[4]) begin
          if (index == 0) begin
            ok = 1;
            as_local = 1;
          end
        end else if (peer == int'(word[10:5]) && fence.epoch_possible(peer, checked_from, now, stamped)) begin
          if (r.op == OP_STORE && index == 0)
            ok = 1;
          if (r.op != OP_STORE && index < entries) begin
            ok = 1;
            as_entry = 1;
          end
        end
      end
      if (!ok) begin
        fail($sformatf("%s: forwarded with peer %0d epoch %0d index %0d against the region map and fence state",
                       name(r), peer, stamped, index));
        return r;
      end
      // Only a request that followed a forwarded one into ALLOC is known to have waited there since its check
      waited_from = r.accepted + 6 > last_forward ? r.accepted + 6 : last_forward;
      if (!as_local && alloc_from > 0 && previous_forwarded && fence.death_within(peer, waited_from, now - 2))
        fail($sformatf("%s: forwarded although its peer %0d was fenced while it waited for allocation", name(r),
                       peer));
      previous_forwarded = 1;
      last_forward = now;
      r.peer = peer;
      if (r.op == OP_STORE || as_local) begin
        r.local_request = as_local;
        void'(by_tag.delete(int'(r.tag)));
        return r;
      end
      if (entry_certain(entry[index]))
        fail($sformatf("%s: entry %0d reused while it holds tag 0x%03h", name(r), index, entry[index].tag));
      r.entry_held = 1;
      r.index = index;
      r.peer = peer;
      r.epoch = stamped;
      r.inject = inject;
      inject = 0;
      entry[index] = r;
      return r;
    endfunction

    // Response accepted on xb_rsp
    function void response(logic [95:0] hdr);
      int index = int'(hdr[10:4]);
      int peer = int'(hdr[21:16]);
      logic [3:0] stamped = hdr[25:22];
      plf_ref_request r = index < entries ? entry[index] : null;
      bit can_pass;
      bit may_wait;
      bit must_pass;
      sent++;
      if (now < holdoff_until + 2 || r == null)
        return;
      if (r.answered || r.response_certain || r.poisoned)
        return;
      if (r.peer != peer || r.epoch != stamped)
        return;
      can_pass = fence.epoch_possible(peer, now, now + 3, stamped);
      // A response that waits for the payload read port, behind a stalled north port or behind retire errors, is
      // checked again in each cycle it waits, so a later fence can still fail it
      may_wait = north_low > now - 128 || fence.last_death > now - 256;
      must_pass = !may_wait && !fence.fenced_possible(peer, r.accepted, now + 3, stamped) &&
                  now > holdoff_until + 4;
      if (!can_pass)
        return;
      r.responses.push_back(hdr);
      if (must_pass) begin
        r.response_certain = 1;
        if (word_errors(r.inject, 0) >= 2 && word_errors(r.inject, 1) >= 2)
          poison(r);
        else
          entry[index] = null;
      end
    endfunction

    function void poison(plf_ref_request r);
      r.poisoned = 1;
      r.response_passed = r.response_certain;
      if (r.response_certain)
        passed++;
      ecc_double++;
      status[3] = 1;
      poison_seen = 1;
      poisoned.push_back(r);
      void'(by_tag.delete(int'(r.tag)));
    endfunction

    // Payload read of an entry, counted once
    function void payload_read(plf_ref_request r);
      int errors0 = word_errors(r.inject, 0);
      int errors1 = word_errors(r.inject, 1);
      if (errors0 >= 2 || errors1 >= 2) begin
        ecc_double++;
        status[2] = 1;
      end else if (errors0 == 1 || errors1 == 1) begin
        ecc_single++;
        status[1] = 1;
      end
    endfunction

    function logic [47:0] retire_data(plf_ref_request r);
      logic [47:0] value = r.addr;
      if (word_errors(r.inject, 0) >= 2)
        value[24:0] = 0;
      if (word_errors(r.inject, 1) >= 2)
        value[47:25] = 0;
      return value;
    endfunction

    // Header seen on pg_rsp
    function void answer(logic [95:0] hdr);
      int tag = int'(hdr[15:4]);
      logic [3:0] code = hdr[3:0];
      plf_ref_request r;
      logic [63:0] words[$];
      bit ok = 0;
      bit one_bad;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("slice %0d: answer for tag 0x%03h that has none outstanding, hdr %h", id, tag, hdr));
        return;
      end
      r = by_tag[tag];
      void'(by_tag.delete(tag));
      r.answered = 1;
      r.answer_cycle = now;
      r.answer_status = code;
      if (r.op == OP_STORE || r.local_request) begin
        fail($sformatf("%s: answered although it needs no answer", name(r)));
        return;
      end
      if (hdr[31:16] != r.ret)
        fail($sformatf("%s: answer carries route 0x%04h", name(r), hdr[31:16]));
      if (!r.forwarded) begin
        if (!r.resolved)
          r.resolved = 1;
        map_words(r, now, words);
        foreach (words[i]) begin
          logic [31:0] word = words[i][31:0];
          bit allowed = region_allows(word, r.op);
          if (code == STATUS_REFUSED && !allowed)
            ok = 1;
          if (allowed && word[4] && (code == STATUS_FENCED || code == STATUS_RETIRED) &&
              fence.dead_possible(int'(word[10:5]), r.accepted + 1, now))
            ok = 1;
        end
        if (!ok)
          fail($sformatf("%s: not forwarded and answered with status %0d", name(r), code));
        if (hdr[95:32] != {16'b0, r.addr})
          fail($sformatf("%s: error answer data %h, address %h", name(r), hdr[95:32], r.addr));
        return;
      end
      if (!r.entry_held) begin
        fail($sformatf("%s: forwarded without entry and answered", name(r)));
        return;
      end
      if (entry[r.index] == r)
        entry[r.index] = null;
      one_bad = word_errors(r.inject, 0) >= 2 || word_errors(r.inject, 1) >= 2;
      if (code <= 4'd7 && !one_bad) begin
        foreach (r.responses[i])
          if (code == {1'b0, r.responses[i][2:0]} && hdr[95:32] == r.responses[i][95:32])
            ok = 1;
        if (!ok)
          fail($sformatf("%s: answer %h matches no response sent for entry %0d", name(r), hdr, r.index));
        r.response_passed = 1;
        passed++;
        payload_read(r);
      end else if (code == STATUS_RETIRED && !one_bad) begin
        if (r.response_certain || !fence.fenced_possible(r.peer, r.accepted + 1, now, r.epoch))
          fail($sformatf("%s: retired although its entry %0d was not fenced", name(r), r.index));
        if (hdr[95:32] != {16'b0, r.addr})
          fail($sformatf("%s: retire data %h, address %h", name(r), hdr[95:32], r.addr));
        payload_read(r);
      end else if (code == STATUS_PAYLOAD && one_bad) begin
        foreach (r.responses[i])
          if (hdr[95:32] == r.responses[i][95:32])
            ok = 1;
        if (ok) begin
          r.response_passed = 1;
          passed++;
        end else begin
          if (r.response_certain || !fence.fenced_possible(r.peer, r.accepted + 1, now, r.epoch))
            fail($sformatf("%s: payload error answer neither for a response nor a retire", name(r)));
          if (hdr[95:32] != {16'b0, retire_data(r)})
            fail($sformatf("%s: retire data %h with a bad payload word, expected %h", name(r), hdr[95:32],
                           {16'b0, retire_data(r)}));
        end
        payload_read(r);
      end else begin
        fail($sformatf("%s: entry %0d answered with status %0d (injected 0x%05h)", name(r), r.index, code,
                       r.inject));
      end
    endfunction

    // A retire of an entry whose payload words are both bad sends nothing
    function void retire_poisoned(plf_ref_request r);
      if (entry[r.index] == r)
        poison(r);
    endfunction

    function void free_poisoned(int index);
      foreach (poisoned[i])
        if (poisoned[i].index == index) begin
          if (entry[index] == poisoned[i])
            entry[index] = null;
          poisoned.delete(i);
          return;
        end
    endfunction

    // Settle every request once the slice is quiet, and report the ones without an outcome
    function int settle(bit report);
      int missing = 0;
      while (pending.size() > 0) begin
        plf_ref_request head = pending.pop_front();
        if (!head.resolved)
          not_forwarded(head);
      end
      foreach (by_tag[tag]) begin
        plf_ref_request r = by_tag[tag];
        if (report && !r.hold_response && missing < 8)
          fail($sformatf("%s: no answer (forwarded %0d, entry %0d, responses %0d)", name(r), r.forwarded,
                         r.index, r.responses.size()));
        if (!r.hold_response)
          missing++;
      end
      return missing;
    endfunction

    function int outstanding();
      return by_tag.size();
    endfunction

    function int stale();
      return int'(sent) - int'(passed);
    endfunction

    function int held_entries();
      int total = 0;
      for (int i = 0; i < TABLE_MAX; i++)
        if (entry_possible(entry[i]))
          total++;
      return total;
    endfunction

    function int doomed_entries();
      int total = 0;
      for (int i = 0; i < TABLE_MAX; i++) begin
        plf_ref_request r = entry[i];
        if (r != null) begin
          if (entry_possible(r) && !r.poisoned && fence.fenced_possible(r.peer, r.accepted, now, r.epoch))
            total++;
        end
      end
      return total;
    endfunction

    function logic [15:0] in_use();
      return {8'(doomed_entries()), 8'(held_entries())};
    endfunction

    function logic [31:0] poison_word();
      int lowest = TABLE_MAX;
      foreach (poisoned[i])
        if (poisoned[i].index < lowest)
          lowest = poisoned[i].index;
      return lowest == TABLE_MAX ? 32'h0 : 32'h80 | 32'(lowest);
    endfunction

    function bit irq();
      return status[0] | status[2] | status[3];
    endfunction
  endclass

  // One lookup accepted on a port
  class plf_ref_lookup;
    int group;
    bit open;
    int reduction;
    logic [1:0] gen;
    longint accepted;
  endclass

  class plf_ref_reduction;
    bit open;
    bit opening;
    logic [1:0] gen;
    logic [63:0] expected;
    logic [63:0] arrived;
    longint arrived_at[PEERS];
    longint opened;
    longint due;
    longint closed;
    bit early_close;
    bit early_status;
  endclass

  // Group pruner and reductions
  class plf_ref_pruner;
    plf_ref_fence fence;
    plf_ref_history group[GROUPS];
    plf_ref_lookup queue[PORTS][$];
    plf_ref_reduction reduction[REDUCTIONS];
    longint arrivals_pending[REDUCTIONS][$];
    longint arrivals_first[REDUCTIONS][$];
    int unsigned drops_min;
    int unsigned drops_max;
    int unsigned lookups_served;
    int unsigned closes;
    bit [1:0] status;
    bit status_exact;
    int unsigned deaths_base;
    int backlog;
    bit exact_latency;

    function new(plf_ref_fence unit_fence);
      fence = unit_fence;
      for (int k = 0; k < GROUPS; k++)
        group[k] = new(0);
      for (int r = 0; r < REDUCTIONS; r++)
        reduction[r] = new();
      reset(-1);
    endfunction

    function void reset(longint at);
      for (int k = 0; k < GROUPS; k++)
        group[k].restart(at, 0);
      for (int port = 0; port < PORTS; port++)
        queue[port].delete();
      for (int r = 0; r < REDUCTIONS; r++) begin
        reduction[r].open = 0;
        reduction[r].opening = 0;
        reduction[r].gen = 0;
        reduction[r].expected = 0;
        reduction[r].arrived = 0;
        reduction[r].due = FOREVER;
        reduction[r].closed = at;
        reduction[r].early_close = 0;
        arrivals_pending[r].delete();
        arrivals_first[r].delete();
      end
      drops_min = 0;
      drops_max = 0;
      lookups_served = 0;
      closes = 0;
      status = 0;
      status_exact = 1;
      deaths_base = 0;
      backlog = 0;
      exact_latency = 0;
    endfunction

    // Arrivals waiting for the arrived-mask stage, which takes one per cycle
    function void arrivals_taken(int count);
      backlog = backlog + count > 0 ? backlog + count - 1 : 0;
    endfunction

    function void lookup_accept(int port, int group_number, bit open, int r, logic [1:0] gen);
      plf_ref_lookup l = new();
      l.group = group_number;
      l.open = open;
      l.reduction = r;
      l.gen = gen;
      l.accepted = now;
      queue[port].push_back(l);
      if (open && !reduction[r].open)
        reduction[r].opening = 1;
    endfunction

    // Check a pruned mask against every group value and dead state the lookup can have seen
    function bit mask_allowed(plf_ref_lookup l, logic [63:0] mask);
      logic [63:0] values[$];
      group[l.group].possible(l.accepted, l.accepted, values);
      foreach (values[i]) begin
        bit ok = 1;
        if ((mask & ~values[i]) != 0)
          continue;
        for (int p = 0; p < PEERS && ok; p++) begin
          if (!values[i][p])
            continue;
          if (mask[p] && !fence.live_possible(p, l.accepted + 1, now))
            ok = 0;
          if (!mask[p] && !fence.dead_possible(p, l.accepted + 1, now))
            ok = 0;
        end
        if (ok)
          return 1;
      end
      return 0;
    endfunction

    function void lookup_result(int port, logic [63:0] mask, logic [6:0] count);
      plf_ref_lookup l;
      plf_ref_reduction red;
      if (queue[port].size() == 0) begin
        fail($sformatf("lookup port %0d: result without a lookup", port));
        return;
      end
      l = queue[port].pop_front();
      lookups_served++;
      if (now - l.accepted < LOOKUP_LATENCY || (exact_latency && now - l.accepted != LOOKUP_LATENCY))
        fail($sformatf("lookup port %0d group %0d answered %0d cycles after it was accepted", port, l.group,
                       now - l.accepted));
      if (!mask_allowed(l, mask))
        fail($sformatf("lookup port %0d group %0d (accepted %0d): mask %h, group word %h", port, l.group,
                       l.accepted, mask, group[l.group].latest()));
      if (int'(count) != popcount(mask))
        fail($sformatf("lookup port %0d group %0d: count %0d for mask %h", port, l.group, count, mask));
      if (!l.open)
        return;
      red = reduction[l.reduction];
      if (red.open) begin
        status[1] = 1;
        return;
      end
      red.opening = 0;
      for (int other = 0; other < PORTS; other++)
        foreach (queue[other][i])
          if (queue[other][i].open && queue[other][i].reduction == l.reduction)
            red.opening = 1;
      red.open = 1;
      red.gen = l.gen;
      red.expected = mask;
      red.arrived = 0;
      red.opened = now;
      red.due = mask == 0 ? now + CLOSE_DELAY : FOREVER;
      for (int p = 0; p < PEERS; p++)
        if (mask[p] && fence.dead[p] && fence.dead_possible(p, l.accepted + 1, now + 8))
          red.due = now + SWEEP_DELAY;
      if (red.early_close) begin
        red.early_close = 0;
        close(l.reduction, red.early_status, l.gen);
      end
    endfunction

    function void arrival(int r, int peer, logic [1:0] gen);
      plf_ref_reduction red = reduction[r];
      longint applied_by;
      if (red.opening || (!red.open && now - red.closed < ARRIVAL_DELAY)) begin
        drops_max++;
        status_exact = 0;
        return;
      end
      if (!red.open || red.gen != gen || !red.expected[peer]) begin
        drops_min++;
        drops_max++;
        status[0] = 1;
        return;
      end
      // A sweep can hold arrivals back until it ends
      applied_by = now + backlog + ARRIVAL_DELAY;
      if (fence.last_death + SWEEP_DELAY > now)
        applied_by += SWEEP_DELAY;
      if (red.arrived[peer])
        arrivals_pending[r].push_back(applied_by);
      else
        arrivals_first[r].push_back(applied_by);
      if (!red.arrived[peer]) begin
        red.arrived[peer] = 1;
        red.arrived_at[peer] = applied_by;
      end
      if ((red.expected & ~red.arrived) == 0 && red.due > applied_by + CLOSE_DELAY)
        red.due = applied_by + CLOSE_DELAY;
    endfunction

    // Close seen on red_cls
    function void close(int r, bit aborted, logic [1:0] gen);
      plf_ref_reduction red = reduction[r];
      bit ok = 0;
      if (!red.open) begin
        if (red.opening && !red.early_close) begin
          red.early_close = 1;
          red.early_status = aborted;
          return;
        end
        fail($sformatf("reduction %0d closed (status %0d gen %0d) while not open", r, aborted, gen));
        return;
      end
      if (gen != red.gen)
        fail($sformatf("reduction %0d closed with generation %0d, opened with %0d", r, gen, red.gen));
      if (!aborted) begin
        ok = 1;
        for (int p = 0; p < PEERS; p++)
          if (red.expected[p] && !red.arrived[p])
            ok = 0;
        if (!ok)
          fail($sformatf("reduction %0d closed complete, expected %h arrived %h", r, red.expected, red.arrived));
      end else begin
        ok = red.expected == 0;
        for (int p = 0; p < PEERS; p++)
          if (red.expected[p] && (!red.arrived[p] || red.arrived_at[p] > now) &&
              fence.dead_possible(p, red.opened - 16, now))
            ok = 1;
        if (!ok) begin
          string missing = "";
          for (int p = 0; p < PEERS; p++)
            if (red.expected[p] && !red.arrived[p])
              missing = {missing, $sformatf(" %0d(dead %0d, death %0d to %0d)", p, fence.dead[p], fence.death_lo[p],
                                            fence.death_hi[p])};
          fail($sformatf("reduction %0d opened at %0d aborted, expected %h arrived %h, missing:%s", r, red.opened,
                         red.expected, red.arrived, missing));
        end
      end
      // A first arrival is applied before a complete close, so only duplicates and aborted ones are in doubt
      if (aborted)
        foreach (arrivals_first[r][i])
          arrivals_pending[r].push_back(arrivals_first[r][i]);
      arrivals_first[r].delete();
      foreach (arrivals_pending[r][i])
        if (arrivals_pending[r][i] > now) begin
          drops_max++;
          status_exact = 0;
        end
      arrivals_pending[r].delete();
      red.open = 0;
      red.closed = now;
      red.due = FOREVER;
      closes++;
    endfunction

    // Push back the arrivals of one reduction that a sweep starting after lo can hold up
    function void hold_arrivals(int r, longint lo);
      plf_ref_reduction red = reduction[r];
      for (int q = 0; q < PEERS; q++)
        if (red.arrived[q] && red.arrived_at[q] >= lo)
          red.arrived_at[q] = red.arrived_at[q] + SWEEP_DELAY;
      for (int i = 0; i < arrivals_pending[r].size(); i++)
        if (arrivals_pending[r][i] >= lo)
          arrivals_pending[r][i] = arrivals_pending[r][i] + SWEEP_DELAY;
      for (int i = 0; i < arrivals_first[r].size(); i++)
        if (arrivals_first[r][i] >= lo)
          arrivals_first[r][i] = arrivals_first[r][i] + SWEEP_DELAY;
      if (red.due != FOREVER && red.due >= lo)
        red.due = red.due + SWEEP_DELAY;
    endfunction

    // A death of a missing member must abort each open reduction that expects it
    function void death(int p, longint lo, longint hi);
      for (int r = 0; r < REDUCTIONS; r++) begin
        plf_ref_reduction red = reduction[r];
        if (red.open)
          hold_arrivals(r, lo);
        if (red.open && red.expected[p] && !red.arrived[p] && red.due > hi + SWEEP_DELAY)
          red.due = hi + SWEEP_DELAY;
      end
    endfunction

    function void check_deadlines();
      for (int r = 0; r < REDUCTIONS; r++)
        if (reduction[r].open && now > reduction[r].due) begin
          fail($sformatf("reduction %0d (expected %h arrived %h) did not close in time", r,
                         reduction[r].expected, reduction[r].arrived));
          reduction[r].due = FOREVER;
        end
    endfunction

    function logic [63:0] open_mask();
      logic [63:0] mask = 0;
      for (int r = 0; r < REDUCTIONS; r++)
        mask[r] = reduction[r].open;
      return mask;
    endfunction

    function int outstanding();
      int total = 0;
      for (int port = 0; port < PORTS; port++)
        total += queue[port].size();
      return total;
    endfunction

    function void clear_drops();
      drops_min = 0;
      drops_max = 0;
    endfunction
  endclass

  // Whole unit: registers over the three models
  class plf_ref_unit;
    plf_ref_fence fence;
    plf_ref_slice slice[SLICES];
    plf_ref_pruner pruner;
    logic [6:0] irq_enable;
    logic [31:0] staging;
    int entries;
    bit holdoff;
    int unsigned sweeps_base;
    longint revive_settled;
    int revive_peer;
    longint revive_written;
    int waiting_peer;
    bit waiting_refused;
    bit waiting_irq_before;
    logic [5:0] waiting_refused_before;
    int contested_peer;
    longint contested_fence;

    function new();
      fence = new();
      for (int g = 0; g < SLICES; g++)
        slice[g] = new(g, fence);
      pruner = new(fence);
      entries = TABLE_MAX;
      reset(-1);
    endfunction

    function void reset(longint at);
      fence.reset(at);
      for (int g = 0; g < SLICES; g++)
        slice[g].reset(at);
      pruner.reset(at);
      irq_enable = 0;
      staging = 0;
      holdoff = 1;
      sweeps_base = 0;
      revive_settled = at;
      revive_peer = -1;
      revive_written = at;
      waiting_peer = -1;
      waiting_refused = 0;
      waiting_irq_before = 0;
      waiting_refused_before = 0;
      contested_peer = -1;
      contested_fence = at;
    endfunction

    // Death with its effect on open reductions
    function void kill(int p, longint lo, longint hi);
      if (fence.kill(p, lo, hi))
        pruner.death(p, lo, fence.death_hi[p]);
    endfunction

    // Make every call of a loop body before its first assignment. Verilator 5.046 drops an assignment that a later
    // call in the same loop body follows, unless an early return keeps it from optimizing the function.
    function int revive_outcome(int p, longint at);
      bit busy_certain = 0;
      bit busy_possible = 0;
      for (int g = 0; g < SLICES; g++) begin
        bit certain = slice[g].peer_busy_certain(p);
        bit possible = slice[g].peer_busy_possible(p);
        busy_certain = busy_certain | certain;
        busy_possible = busy_possible | possible;
      end
      return fence.revive_outcome(p, at, busy_certain, busy_possible);
    endfunction

    // COMMAND write whose data phase ended at the given cycle
    function void command(logic [31:0] data, longint at);
      int p = int'(data[5:0]);
      int outcome;
      bit must_refuse = 0;
      if (data[8] && data[9])
        return;
      if (contested_peer >= 0)
        fail($sformatf("bench wrote COMMAND 0x%03h before it resolved the fence of peer %0d", data[9:0],
                       contested_peer));
      if (data[8] && revive_peer == p && at <= revive_settled) begin
        revive_peer = -1;

        // A fence written by the earliest decision cycle refuses the revive. Later inside the window the pins
        // cannot tell the decision cycle, so the bench resolves the outcome from the epoch.
        if (at <= revive_written + REVIVE_EARLIEST) begin
          fence.refuse_revive(p);
          waiting_refused = 1;
        end else begin
          contested_peer = p;
          contested_fence = at;
        end
        return;
      end
      if (data[8]) begin
        kill(p, at + 1, at + 14);
        return;
      end
      if (!data[9])
        return;

      // Replace the waiting revive. Written before the earliest decision cycle, the new request undoes the old one.
      // Later in the window the old one may already be decided, which the model accepts only where both orders end
      // in the same state.
      if (at < revive_settled && waiting_peer >= 0) begin
        if (at < revive_written + REVIVE_EARLIEST) begin
          if (waiting_refused) begin
            fence.refuse_irq = waiting_irq_before;
            fence.refused_peer = waiting_refused_before;
          end else begin
            fence.withdraw_revive(waiting_peer);
          end
        end else if (waiting_refused) begin
          must_refuse = 1;
        end else begin
          fail($sformatf("bench issued a revive of peer %0d while the revive of peer %0d can pass or be replaced", p,
                         waiting_peer));
        end
      end

      revive_settled = at + REVIVE_DELAY + fence.queued_kills(at);
      outcome = revive_outcome(p, at + REVIVE_DELAY);
      if (outcome < 0)
        fail($sformatf("bench issued a revive of peer %0d whose outcome is not certain", p));
      if (must_refuse && outcome == 1)
        fail($sformatf("bench issued a revive of peer %0d that passes while the refusal of peer %0d can be pending", p,
                       waiting_peer));
      waiting_peer = p;
      waiting_refused = outcome != 1;
      waiting_irq_before = fence.refuse_irq;
      waiting_refused_before = fence.refused_peer;
      revive_written = at;
      revive_peer = -1;
      if (outcome == 1) begin
        fence.revive(p, at + 1, revive_settled);
        revive_peer = p;
      end else begin
        fence.refuse_irq = 1;
        fence.refused_peer = 6'(p);
      end
    endfunction

    // Outcome of a fence written inside the revive's decision window, as the bench read it
    function void resolve_contest(bit refused);
      int p = contested_peer;
      if (p < 0) begin
        fail("bench resolved a fence that no revive waited for");
        return;
      end
      contested_peer = -1;
      if (refused) begin
        fence.refuse_revive(p);
        waiting_refused = 1;
      end else begin
        waiting_peer = -1;
        kill(p, contested_fence + 1, contested_fence + 14 > revive_settled + 14 ? contested_fence + 14 :
                                                                                 revive_settled + 14);
      end
    endfunction

    function void set_entries(int count);
      entries = count;
      for (int g = 0; g < SLICES; g++)
        slice[g].entries = count;
    endfunction

    // 0 unmapped, 1 register or memory word
    function int decode(logic [31:0] address);
      logic [15:0] a = address[15:0];
      if (a[1:0] != 0)
        return 0;
      if (a < 16'h0078)
        return 1;
      if (a >= 16'h4000 && a < 16'h8000) begin
        if (a[11:0] < 12'h400)
          return 1;
        if (a[11:0] < 12'h420)
          return 1;
        return 0;
      end
      if (a >= 16'h8000 && a < 16'hA000)
        return 1;
      if (a >= 16'hA000 && a < 16'hA014)
        return 1;
      return 0;
    endfunction

    function bit legal(logic [31:0] address, logic [2:0] size);
      return size == 3'd2 && decode(address) != 0;
    endfunction

    // Address phase of a legal write: memories change from here on
    function void write_start(logic [31:0] address, logic [31:0] data, longint at);
      logic [15:0] a = address[15:0];
      if (a >= 16'h4000 && a < 16'h8000 && a[11:0] < 12'h400) begin
        int g = int'(a[13:12]);
        int r = int'(a[9:2]);
        slice[g].region[r].change(at, FOREVER, {32'b0, data});
        slice[g].region_write_lo = at;
        slice[g].region_write_hi = FOREVER;
      end else if (a >= 16'h8000 && a < 16'hA000 && a[2]) begin
        int k = int'(a[12:3]);
        pruner.group[k].change(at, FOREVER, {data, staging});
      end
    endfunction

    // Data phase of a legal write has ended
    function void write_end(logic [31:0] address, logic [31:0] data, longint at);
      logic [15:0] a = address[15:0];
      if (a >= 16'h4000 && a < 16'h8000) begin
        int g = int'(a[13:12]);
        plf_ref_slice s = slice[g];
        if (a[11:0] < 12'h400) begin
          s.region[int'(a[9:2])].settle_at(at + 1);
          s.region_write_hi = at;
          return;
        end
        case (a[11:0] - 12'h400)
          SL_STATUS: begin
            s.status = s.status & ~data[3:0];
            if (data[2])
              s.poison_seen = 0;
          end
          SL_STALE: begin
            s.sent = 0;
            s.passed = 0;
          end
          SL_DROP: s.drops = 0;
          SL_SINGLE: s.ecc_single = 0;
          SL_DOUBLE: s.ecc_double = 0;
          SL_POISON: if (data[8]) s.free_poisoned(int'(data[6:0]));
          SL_INJECT: s.inject = data[19:0] & 20'hF3F3F;
          default: ;
        endcase
        return;
      end
      if (a >= 16'h8000 && a < 16'hA000) begin
        if (a[2])
          pruner.group[int'(a[12:3])].settle_at(at + 1);
        else
          staging = data;
        return;
      end
      if (a >= 16'hA000) begin
        case (a - 16'hA000)
          PR_STATUS: begin
            pruner.status = pruner.status & ~data[1:0];
            if (data[0])
              pruner.status_exact = 1;
          end
          PR_DROP: pruner.clear_drops();
          PR_SWEEP: begin
            sweeps_base = fence.deaths;
            fence.sweeps_exact = at > fence.last_death + SWEEP_DELAY;
          end
          default: ;
        endcase
        return;
      end
      case (a)
        REG_TIMEOUT: fence.timeout = data[15:0];
        REG_QUIET: fence.quiet = data[15:0];
        REG_MONITOR_LO: fence.monitor[31:0] = data;
        REG_MONITOR_HI: fence.monitor[63:32] = data;
        REG_IRQ_STATUS: begin
          if (data[0])
            fence.death_irq = 0;
          if (data[1]) begin
            fence.refuse_irq = 0;
            waiting_irq_before = 0;
          end
        end
        REG_IRQ_ENABLE: irq_enable = data[6:0];
        default: begin
          if (a >= REG_HOME && a < REG_COMMAND)
            for (int i = 0; i < 8; i++)
              fence.home[int'(a[4:2]) * 8 + i] = data[4 * i +: 4];
        end
      endcase
    endfunction

    function logic [6:0] irq_status();
      logic [6:0] value;
      value[0] = fence.death_irq;
      value[1] = fence.refuse_irq;
      for (int g = 0; g < SLICES; g++)
        value[2 + g] = slice[g].irq();
      value[6] = pruner.status[1];
      return value;
    endfunction

    function logic [31:0] epoch_word(int k);
      logic [31:0] value;
      for (int i = 0; i < 8; i++)
        value[4 * i +: 4] = fence.epoch[8 * k + i];
      return value;
    endfunction

    function logic [31:0] home_word(int k);
      logic [31:0] value;
      for (int i = 0; i < 8; i++)
        value[4 * i +: 4] = fence.home[8 * k + i];
      return value;
    endfunction

    function logic [63:0] dead_vector();
      logic [63:0] value;
      for (int p = 0; p < PEERS; p++)
        value[p] = fence.dead[p];
      return value;
    endfunction

    // Expected read value of a quiet unit; mask gives the bits that are known
    function void expect_read(logic [31:0] address, output logic [31:0] value, output logic [31:0] mask);
      logic [15:0] a = address[15:0];
      value = 0;
      mask = 32'hFFFF_FFFF;
      if (contested_peer >= 0)
        fail($sformatf("register 0x%04h checked before the fence of peer %0d was resolved", a, contested_peer));
      if (a >= 16'h4000 && a < 16'h8000) begin
        plf_ref_slice s = slice[int'(a[13:12])];
        if (a[11:0] < 12'h400) begin
          value = s.region[int'(a[9:2])].latest();
          return;
        end
        case (a[11:0] - 12'h400)
          SL_STATUS: begin
            value = {28'b0, s.status};
            mask = s.poison_seen ? 32'hFFFF_FFFB : 32'hFFFF_FFFF;
          end
          SL_STALE: value = s.stale() > 65535 ? 65535 : 32'(s.stale());
          SL_DROP: value = s.drops > 65535 ? 65535 : 32'(s.drops);
          SL_SINGLE: value = 32'(s.ecc_single);
          SL_DOUBLE: value = 32'(s.ecc_double);
          SL_POISON: begin
            value = s.poison_word();
            mask = value[7] ? 32'hFFFF_FFFF : 32'hFFFF_FF80;
          end
          SL_IN_USE: begin
            value = {16'b0, s.in_use()};
            mask = s.poisoned.size() != 0 ? 32'hFFFF_00FF : 32'hFFFF_FFFF;
          end
          SL_INJECT: value = {12'b0, s.inject};
          default: mask = 0;
        endcase
        return;
      end
      if (a >= 16'h8000 && a < 16'hA000) begin
        logic [63:0] word = pruner.group[int'(a[12:3])].latest();
        value = a[2] ? word[63:32] : word[31:0];
        return;
      end
      if (a >= 16'hA000) begin
        case (a - 16'hA000)
          PR_STATUS: begin
            value = {30'b0, pruner.status};
            mask = pruner.status_exact ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
          end
          PR_DROP: begin
            value = 32'(pruner.drops_min);
            if (pruner.drops_min != pruner.drops_max)
              mask = 0;
          end
          PR_OPEN_LO: value = pruner.open_mask()[31:0];
          PR_OPEN_HI: value = pruner.open_mask()[63:32];
          PR_SWEEP: begin
            value = 32'(fence.deaths - sweeps_base);
            if (!fence.sweeps_exact)
              mask = 0;
          end
          default: mask = 0;
        endcase
        return;
      end
      case (a)
        REG_ID: value = ID_VALUE;
        REG_PARAMS: value = {8'd0, 8'd4, 8'd64, 8'(entries)};
        REG_TIMEOUT: value = 32'(fence.timeout);
        REG_QUIET: value = 32'(fence.quiet);
        REG_MONITOR_LO: value = fence.monitor[31:0];
        REG_MONITOR_HI: value = fence.monitor[63:32];
        REG_DEAD_LO: value = dead_vector()[31:0];
        REG_DEAD_HI: value = dead_vector()[63:32];
        REG_CMD_STATUS: value = {18'b0, fence.refused_peer, 8'b0};
        REG_IRQ_STATUS: value = {25'b0, irq_status()};
        REG_IRQ_ENABLE: value = {25'b0, irq_enable};
        REG_HOLDOFF: value = {31'b0, holdoff};
        REG_TICKS: mask = 0;
        REG_COMMAND: mask = 0;
        default: begin
          if (a >= REG_EPOCH && a < REG_HOME)
            value = epoch_word(int'(a[4:2]));
          else if (a >= REG_HOME && a < REG_COMMAND)
            value = home_word(int'(a[4:2]));
          else
            mask = 0;
        end
      endcase
    endfunction
  endclass

endpackage
