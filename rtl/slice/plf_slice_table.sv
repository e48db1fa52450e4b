// Slice transaction table

module plf_slice_table #(
  parameter int ENTRIES = 128
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // Update word pins, for the local copy
  input  logic                    upd_valid,
  input  logic                    upd_decision,
  input  logic [5:0]              upd_peer,
  input  logic                    upd_dead,

  // Allocation
  output logic                    free_valid,
  output logic [6:0]              free_index,
  input  logic                    alloc_fire,
  input  logic                    alloc_doomed,
  input  logic [5:0]              alloc_peer,
  input  logic [3:0]              alloc_epoch,

  // Payload read issued, which frees the entry
  input  logic                    retire_issue,
  input  logic [ENTRIES-1:0]      retire_entry,
  input  logic                    response_issue,
  input  logic [ENTRIES-1:0]      response_entry,

  // Payload read result
  input  logic                    result_valid,
  input  logic [6:0]              result_index,
  input  logic                    result_poison,

  // Software release of a poisoned entry
  input  logic                    unpoison_valid,
  input  logic [6:0]              unpoison_index,

  // Entry state
  output logic [ENTRIES-1:0]      entry_valid,
  output logic [ENTRIES-1:0]      entry_doomed,
  output logic [ENTRIES-1:0]      entry_poisoned,
  output logic [ENTRIES-1:0][5:0] entry_peer,
  output logic [ENTRIES-1:0][3:0] entry_epoch,

  // Drain status towards the sequencer
  output logic [5:0]              drain_peer,
  output logic                    drain_busy,

  // Register views
  output logic [7:0]              valid_count,
  output logic [7:0]              doomed_count,
  output logic                    poison_any,
  output logic [6:0]              poison_index
);

  // Keep a separate copy of the update word, because it fans out to every entry
  logic       doom_word;
  logic [5:0] doom_peer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doom_word <= 1'b0;
      doom_peer <= '0;
    end else begin
      doom_word <= upd_valid && upd_decision && upd_dead;
      if (upd_valid) begin
        doom_peer <= upd_peer;
      end
    end
  end

  // Candidate entries for the next allocations
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] candidate0;
  logic [ENTRIES-1:0] candidate1;
  logic               candidate0_valid;
  logic               candidate1_valid;
  logic [ENTRIES-1:0] search;
  logic [ENTRIES-1:0] found0;
  logic [ENTRIES-1:0] found1;
  logic               found0_valid;
  logic               found1_valid;

  // Search the entries that are free, not held and not already picked
  assign search = ~entry_valid & ~held & ~candidate0 & ~candidate1;

  plf_slice_first_two #(
    .WIDTH(ENTRIES)
  ) u_search (
    .request(search),
    .first(found0),
    .second(found1),
    .any_first(found0_valid),
    .any_second(found1_valid)
  );

  // Refill the two candidates in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate0 <= '0;
      candidate1 <= '0;
      candidate0_valid <= 1'b0;
      candidate1_valid <= 1'b0;
    end else if (alloc_fire) begin
      if (candidate1_valid) begin
        candidate0 <= candidate1;
        candidate0_valid <= 1'b1;
        candidate1 <= found0;
        candidate1_valid <= found0_valid;
      end else begin
        candidate0 <= found0;
        candidate0_valid <= found0_valid;
        candidate1 <= found1;
        candidate1_valid <= found1_valid;
      end
    end else if (!candidate0_valid) begin
      candidate0 <= found0;
      candidate0_valid <= found0_valid;
      candidate1 <= found1;
      candidate1_valid <= found1_valid;
    end else if (!candidate1_valid) begin
      candidate1 <= found0;
      candidate1_valid <= found0_valid;
    end
  end

  assign free_valid = candidate0_valid;

  plf_slice_onehot_index #(
    .WIDTH(ENTRIES),
    .INDEX_W(7)
  ) u_free_index (
    .onehot(candidate0),
    .index(free_index)
  );

  // Per-entry state
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] unpoisoned;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic allocate;
    logic release_entry;
    logic finish;
    logic poison;
    logic unpoison;
    logic doom;
    logic field_clk;
    logic [5:0] peer_q;
    logic [3:0] epoch_q;

    assign allocate = alloc_fire && candidate0[i];
    assign release_entry = (retire_issue && retire_entry[i]) || (response_issue && response_entry[i]);
    assign finish = result_valid && result_index == 7'(i);
    assign poison = finish && result_poison;
    assign unpoison = unpoison_valid && unpoison_index == 7'(i) && entry_poisoned[i];
    assign unpoisoned[i] = unpoison;

    // Doom a live entry of the fenced peer unless it is freed in this cycle
    assign match[i] = entry_peer[i] == doom_peer;
    assign doom = doom_word && match[i] && entry_valid[i] && !entry_poisoned[i] && !release_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_doomed[i] <= 1'b0;
        entry_poisoned[i] <= 1'b0;
        held[i] <= 1'b0;
      end else begin
        if (allocate) begin
          entry_valid[i] <= 1'b1;
          entry_doomed[i] <= alloc_doomed;
          entry_poisoned[i] <= 1'b0;
        end else if (release_entry) begin
          entry_valid[i] <= 1'b0;
          entry_doomed[i] <= 1'b0;
        end else if (poison) begin
          entry_valid[i] <= 1'b1;
          entry_poisoned[i] <= 1'b1;
        end else if (unpoison) begin
          entry_valid[i] <= 1'b0;
          entry_poisoned[i] <= 1'b0;
        end else if (doom) begin
          entry_doomed[i] <= 1'b1;
        end

        // Hold a released entry until its payload read has been decoded
        if (release_entry) begin
          held[i] <= 1'b1;
        end else if (finish) begin
          held[i] <= 1'b0;
        end
      end
    end

    // Write peer and epoch only on allocation
    plf_clock_gate u_field_gate (
      .clk(clk),
      .enable(allocate),
      .scan_mode(scan_mode),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      peer_q <= alloc_peer;
      epoch_q <= alloc_epoch;
    end

    assign entry_peer[i] = peer_q;
    assign entry_epoch[i] = epoch_q;
  end

  // Report whether any entry still belongs to the peer of the last update word.
  // A poisoned entry never matches a response, so it does not hold off a revive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_peer <= '0;
      drain_busy <= 1'b0;
    end else begin
      drain_peer <= doom_peer;
      drain_busy <= |(entry_valid & ~entry_poisoned & match) || (alloc_fire && alloc_peer == doom_peer);
    end
  end

  // Count valid entries as they change
  logic       poison_set;
  logic       poison_clear;
  logic       released;
  logic [7:0] valid_next;

  assign poison_set = result_valid && result_poison;
  // An entry number that names no entry of the table frees nothing
  assign poison_clear = |unpoisoned;
  assign released = retire_issue || response_issue;
  assign valid_next = valid_count + 8'(alloc_fire) + 8'(poison_set) - 8'(released) - 8'(poison_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_count <= '0;
    end else begin
      valid_count <= valid_next;
    end
  end

  // Count doomed entries
  plf_slice_popcount #(
    .WIDTH(ENTRIES)
  ) u_doomed_count (
    .clk(clk),
    .bits(entry_doomed),
    .count(doomed_count)
  );

  // Find the lowest poisoned entry
  logic [ENTRIES-1:0] poison_first;
  logic               poison_found;
  logic [6:0]         poison_first_index;

  plf_slice_first_one #(
    .WIDTH(ENTRIES)
  ) u_poison_search (
    .request(entry_poisoned),
    .first(poison_first),
    .any(poison_found)
  );

  plf_slice_onehot_index #(
    .WIDTH(ENTRIES),
    .INDEX_W(7)
  ) u_poison_index (
    .onehot(poison_first),
    .index(poison_first_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_any <= 1'b0;
      poison_index <= '0;
    end else begin
      poison_any <= poison_found;
      poison_index <= poison_first_index;
    end
  end

endmodule
