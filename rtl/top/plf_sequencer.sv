// Fence sequencer

module plf_sequencer
  import plf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,
  input  logic [PEERS-1:0]                 timeout_flag,
  input  logic [PEERS-1:0]                 link_flag,
  input  logic                             fence_valid,
  input  logic [PEER_W-1:0]                fence_peer,
  input  logic                             revive_valid,
  input  logic [PEER_W-1:0]                revive_peer_in,
  input  logic [PEERS-1:0]                 quiet_met,
  input  logic [GROUPS-1:0][PEER_W-1:0]    drain_peer,
  input  logic [GROUPS-1:0]                drain_busy,
  output logic                             revive_pending,
  output logic [PEERS-1:0]                 dead,
  output logic [PEERS-1:0][EPOCH_W-1:0]    epoch,
  output logic [PEERS-1:0]                 counter_clear,
  output logic                             death_decided,
  output logic                             revive_refused,
  output logic [PEER_W-1:0]                refused_peer,
  output logic                             word_valid,
  output logic                             word_decision,
  output logic [PEER_W-1:0]                word_peer,
  output logic [EPOCH_W-1:0]               word_epoch,
  output logic                             word_dead
);

  // A new revive request waits fifteen cycles, a full count of SETTLE_W
  // bits, before it competes, and a death of its peer restarts the wait.
  // The refusal tests read registered copies of the peer's state, and the
  // drain report of a death returns nine cycles after it, so the wait keeps
  // every test current.
  localparam int SETTLE_W = 4;

  logic                          local_rst_n;
  logic [PEERS-1:0]              pending;
  logic [PEER_W-1:0]             revive_peer;
  logic [PEERS-1:0]              fence_onehot;
  logic [PEERS-1:0]              set_request;
  logic [PEERS:0]                request;
  logic [PEERS:0]                grant;
  logic [PEERS:0]                grant_q;
  logic [PEERS-1:0]              undrained;
  logic [SETTLE_W-1:0]           settle;
  logic                          settled;
  logic [PEER_W-1:0]             exec_revive_peer;
  logic [PEERS-1:0]              revive_decode;
  logic [PEERS-1:0]              revive_select;
  logic [EPOCH_W-1:0]            revive_epoch;
  logic                          revive_dead_q;
  logic                          revive_undrained_q;
  logic                          revive_quiet_q;
  logic                          revive_hit_q;
  logic [EPOCH_W-1:0]            revive_epoch_q;
  logic [PEERS-1:0]              death_onehot;
  logic                          death_exec;
  logic                          revive_exec;
  logic                          revive_pass;
  logic                          revive_fenced;
  logic                          exec_revive_fenced;
  logic                          fence_meets_revive;
  logic [PEERS-1:0]              revive_clear;
  logic [PEER_W-1:0]             death_peer;
  logic [EPOCH_W-1:0]            death_epoch;
  logic [EPOCH_W-1:0]            death_epoch_old;
  logic                          revive_hit;
  logic                          state_enable;
  logic                          state_clk;
  logic [PEER_W-1:0]             refresh_peer;
  logic [PEER_W-1:0]             refresh_next;
  logic                          refresh_dead;
  logic [EPOCH_W-1:0]            refresh_epoch;
  logic                          decision;
  logic [PEER_W-1:0]             decision_peer;
  logic                          refresh_step;

  // Copy the reset next to the sequencer to cut its fanout, kept apart from
  // the other copies
  (* keep *)
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Decode the fence command
  always_comb begin
    fence_onehot = '0;
    fence_onehot[fence_peer] = fence_valid;
  end

  // Collect deaths of live peers that are not already decided or in flight
  assign set_request = (timeout_flag | link_flag | fence_onehot) & ~dead & ~death_onehot;

  // Hold pending deaths until granted
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending | set_request) & ~grant[PEERS-1:0];
    end
  end

  // Hold one revive request, the newest
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      revive_pending <= 1'b0;
    end else if (revive_valid) begin
      revive_pending <= 1'b1;
    end else if (grant[PEERS]) begin
      revive_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      revive_peer <= '0;
    end else if (revive_valid) begin
      revive_peer <= revive_peer_in;
    end
  end

  // A fence of the waiting revive's peer, written after the revive request,
  // refuses the revive, in every cycle up to and including the one in which
  // the revive is decided. A fence of a dead peer is dropped from the pending
  // deaths, so it is kept here: a flag up to the grant cycle, a copy taken
  // with the grant, and the fence itself in the execute cycle. The copy goes
  // with the granted revive, because a new revive request in the grant cycle
  // clears the flag.
  always_ff @(posedge clk) begin
    if (!local_rst_n || revive_valid) begin
      revive_fenced <= 1'b0;
    end else if (revive_pending && fence_valid && fence_peer == revive_peer) begin
      revive_fenced <= 1'b1;
    end
  end

  // Let the revive request settle
  assign revive_hit = death_exec & (death_peer == revive_peer);
  assign settled = &settle;

  always_ff @(posedge clk) begin
    if (!local_rst_n || revive_valid || revive_hit) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  // Prepare the refusal tests of the waiting revive, through a registered
  // one-hot select because its peer is stable long before the tests are used
  always_comb begin
    revive_decode = '0;
    revive_decode[revive_peer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    revive_select <= revive_decode;
  end

  always_comb begin
    revive_epoch = '0;
    for (int peer = 0; peer < PEERS; peer++) begin
      revive_epoch = revive_epoch | ({EPOCH_W{revive_select[peer]}} & epoch[peer]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      revive_dead_q <= 1'b0;
      revive_undrained_q <= 1'b1;
      revive_quiet_q <= 1'b0;
      revive_hit_q <= 1'b0;
    end else begin
      revive_dead_q <= |(dead & revive_select);
      revive_undrained_q <= |(undrained & revive_select);
      revive_quiet_q <= |(quiet_met & revive_select);
      revive_hit_q <= revive_hit;
    end
  end

  always_ff @(posedge clk) begin
    revive_epoch_q <= revive_epoch;
  end

  // Pick one decision per cycle, round-robin over deaths and the revive
  assign request = {revive_pending & settled, pending};

  plf_decision_arbiter #(
    .WIDTH(PEERS + 1)
  ) u_arbiter (
    .clk(clk),
    .rst_n(local_rst_n),
    .request(request),
    .grant(grant)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      exec_revive_peer <= '0;
      exec_revive_fenced <= 1'b0;
    end else if (grant[PEERS]) begin
      exec_revive_peer <= revive_peer;
      exec_revive_fenced <= revive_fenced | (fence_valid & (fence_peer == revive_peer));
    end
  end

  // Execute the granted decision
  assign death_onehot = grant_q[PEERS-1:0];
  assign death_exec = |death_onehot;
  assign revive_exec = grant_q[PEERS];
  assign fence_meets_revive = fence_valid & (fence_peer == exec_revive_peer);
  assign revive_pass = revive_exec & revive_dead_q & ~revive_undrained_q & revive_quiet_q & ~revive_hit_q
                     & ~exec_revive_fenced & ~fence_meets_revive;

  always_comb begin
    revive_clear = '0;
    revive_clear[exec_revive_peer] = revive_pass;
  end

  always_comb begin
    death_peer = '0;
    death_epoch_old = '0;
    for (int peer = 0; peer < PEERS; peer++) begin
      death_peer = death_peer | ({PEER_W{death_onehot[peer]}} & PEER_W'(peer));
      death_epoch_old = death_epoch_old | ({EPOCH_W{death_onehot[peer]}} & epoch[peer]);
    end
  end

  assign death_epoch = death_epoch_old + 1'b1;

  assign counter_clear = death_onehot | revive_clear;
  assign death_decided = death_exec;
  assign revive_refused = revive_exec & ~revive_pass;
  assign refused_peer = exec_revive_peer;

  // Update the master dead vector and epochs
  assign state_enable = ~local_rst_n | death_exec | revive_pass;

  plf_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_enable),
    .scan_mode(scan_mode),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!local_rst_n) begin
      dead <= '0;
      epoch <= '0;
    end else begin
      dead <= (dead | death_onehot) & ~revive_clear;
      for (int peer = 0; peer < PEERS; peer++) begin
        if (death_onehot[peer]) begin
          epoch[peer] <= epoch[peer] + 1'b1;
        end
      end
    end
  end

  // Rewrite the drain state of each peer as its report returns
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      undrained <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        undrained[drain_peer[group]] <= 1'b0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (drain_busy[group]) begin
          undrained[drain_peer[group]] <= 1'b1;
        end
      end
    end
  end

  // Step the refresh pointer in cycles without a decision, and past a peer
  // that has just had its decision word. The state of the next peer is read
  // a cycle ahead, and a decision in that cycle never changes the peer that
  // is taken next, so the word always carries the current state.
  assign decision = death_exec | revive_pass;
  assign decision_peer = death_exec ? death_peer : exec_revive_peer;
  assign refresh_step = ~decision | (decision_peer == refresh_peer);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      refresh_peer <= '0;
      refresh_next <= PEER_W'(1);
      refresh_dead <= 1'b0;
      refresh_epoch <= '0;
    end else if (refresh_step) begin
      refresh_peer <= refresh_next;
      refresh_next <= refresh_next + 1'b1;
      refresh_dead <= dead[refresh_next];
      refresh_epoch <= epoch[refresh_next];
    end
  end

  // Send the decision or the refresh word
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      word_valid <= 1'b0;
      word_decision <= 1'b0;
    end else begin
      word_valid <= 1'b1;
      word_decision <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (death_exec) begin
      word_peer <= death_peer;
      word_epoch <= death_epoch;
      word_dead <= 1'b1;
    end else if (revive_pass) begin
      word_peer <= exec_revive_peer;
      word_epoch <= revive_epoch_q;
      word_dead <= 1'b0;
    end else begin
      word_peer <= refresh_peer;
      word_epoch <= refresh_epoch;
      word_dead <= refresh_dead;
    end
  end

endmodule
