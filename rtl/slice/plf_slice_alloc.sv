// Slice allocation stage

module plf_slice_alloc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // Check stage result
  input  logic             chk_valid,
  input  logic [127:0]     chk_hdr,
  input  logic             chk_forward_local,
  input  logic             chk_forward_store,
  input  logic             chk_allocate,
  input  logic             chk_immediate,
  input  logic             chk_drop,
  input  logic [3:0]       chk_status,
  input  logic [5:0]       chk_peer,
  input  logic [3:0]       chk_epoch,

  // Fence state
  input  logic [63:0]      shadow_dead,
  input  logic [63:0][3:0] shadow_epoch,
  input  logic             word_valid,
  input  logic [5:0]       word_peer,
  input  logic [3:0]       word_epoch,
  input  logic             word_dead,

  // Table
  input  logic             free_valid,
  input  logic [6:0]       free_index,
  output logic             alloc_fire,
  output logic             alloc_doomed,
  output logic [5:0]       alloc_peer,
  output logic [3:0]       alloc_epoch,

  // Downstream space
  input  logic             out_ready,
  input  logic             error_ready,

  output logic             advance,
  output logic             out_push,
  output logic [127:0]     out_hdr,
  output logic             error_push,
  output logic [79:0]      error_hdr,
  output logic             store_dropped
);

  import plf_pkg::*;

  logic         valid;
  logic         allocate_valid;
  logic         forward_valid;
  logic         immediate_valid;
  logic [127:0] hdr;
  logic         forward_local;
  logic         forward_store;
  logic         allocate;
  logic         immediate;
  logic         drop;
  logic [3:0]   status;
  logic [5:0]   peer;
  logic [3:0]   epoch;
  logic         stage_clk;
  logic         blocked;
  logic         fire;
  logic         word_hits;
  logic         changed;
  logic         changed_q;
  logic         fenced;

  // Load the allocation stage, with the stall conditions decoded ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      allocate_valid <= 1'b0;
      forward_valid <= 1'b0;
      immediate_valid <= 1'b0;
    end else if (advance) begin
      valid <= chk_valid;
      allocate_valid <= chk_valid && chk_allocate;
      forward_valid <= chk_valid && (chk_allocate || chk_forward_local || chk_forward_store);
      immediate_valid <= chk_valid && chk_immediate;
    end
  end

  plf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance && chk_valid),
    .scan_mode(scan_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    hdr <= chk_hdr;
    forward_local <= chk_forward_local;
    forward_store <= chk_forward_store;
    allocate <= chk_allocate;
    immediate <= chk_immediate;
    drop <= chk_drop;
    status <= chk_status;
    peer <= chk_peer;
    epoch <= chk_epoch;
  end

  // Stall the request path while this stage cannot finish
  assign blocked = (allocate_valid && !free_valid)
                || (forward_valid && !out_ready)
                || (immediate_valid && !error_ready);
  assign advance = !blocked;
  assign fire = valid && !blocked;

  // Flag a request whose peer has been dead or in another epoch in any cycle
  // since CHK. CHK already counted the word of its own cycle, so the flag
  // starts clear. It must stay set, because a request that waits across 16
  // fences and revives sees its old epoch again.
  assign word_hits = word_valid && word_peer == peer;

  always_comb begin
    if (word_hits) begin
      changed = word_dead || word_epoch != epoch;
    end else begin
      changed = shadow_dead[peer] || shadow_epoch[peer] != epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_q <= 1'b0;
    end else if (advance) begin
      changed_q <= 1'b0;
    end else if (changed) begin
      changed_q <= 1'b1;
    end
  end

  assign fenced = changed_q || (word_hits && word_dead);

  // Allocate loads and atomics, doomed if fenced meanwhile
  assign alloc_fire = allocate_valid && free_valid && out_ready;
  assign alloc_doomed = fenced;
  assign alloc_peer = peer;
  assign alloc_epoch = epoch;

  // Forward with peer, epoch and index written in
  always_comb begin
    out_hdr = hdr;
    if (forward_local) begin
      out_hdr[REQ_PEER_LO +: PEER_W] = '0;
      out_hdr[REQ_EPOCH_LO +: EPOCH_W] = '0;
    end else begin
      out_hdr[REQ_PEER_LO +: PEER_W] = peer;
      out_hdr[REQ_EPOCH_LO +: EPOCH_W] = epoch;
    end
    if (allocate) begin
      out_hdr[REQ_INDEX_LO +: INDEX_W] = free_index;
    end else begin
      out_hdr[REQ_INDEX_LO +: INDEX_W] = '0;
    end
  end

  assign out_push = fire && (forward_local || ((forward_store || allocate) && !fenced));

  // Answer refused and fenced loads at once
  assign error_push = fire && immediate;
  assign error_hdr = {hdr[REQ_ADDR_LO +: ADDR_W], hdr[REQ_RET_LO +: RET_W], hdr[REQ_TAG_LO +: TAG_W], status};

  // Drop refused stores and stores to a fenced peer
  assign store_dropped = fire && (drop || (forward_store && fenced));

endmodule
