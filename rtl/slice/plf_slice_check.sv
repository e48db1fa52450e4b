// Slice check stage

module plf_slice_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             advance,

  // Region map stage
  input  logic             rmap_valid,
  input  logic [127:0]     rmap_hdr,
  input  logic [10:0]      rmap_word,

  // Fence state
  input  logic [63:0]      shadow_dead,
  input  logic [63:0][3:0] shadow_epoch,
  input  logic             word_valid,
  input  logic [5:0]       word_peer,
  input  logic [3:0]       word_epoch,
  input  logic             word_dead,

  // Check stage result
  output logic             chk_valid,
  output logic [127:0]     chk_hdr,
  output logic             chk_forward_local,
  output logic             chk_forward_store,
  output logic             chk_allocate,
  output logic             chk_immediate,
  output logic             chk_drop,
  output logic [3:0]       chk_status,
  output logic [5:0]       chk_peer,
  output logic [3:0]       chk_epoch
);

  import plf_pkg::*;

  logic        stage_clk;
  logic [10:0] word;
  logic [1:0]  op;
  logic        is_store;
  logic        allowed;
  logic        remote;
  logic        bypass;
  logic        dead;

  // Load the check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= 1'b0;
    end else if (advance) begin
      chk_valid <= rmap_valid;
    end
  end

  plf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance && rmap_valid),
    .scan_mode(scan_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    chk_hdr <= rmap_hdr;
    word <= rmap_word;
  end

  // Apply the region permissions
  assign op = chk_hdr[REQ_OP_LO +: 2];
  assign is_store = op == OP_STORE;
  assign remote = word[MAP_REMOTE];

  always_comb begin
    case (op)
      OP_LOAD:   allowed = word[MAP_ENABLE] && word[MAP_READ];
      OP_STORE:  allowed = word[MAP_ENABLE] && word[MAP_WRITE];
      OP_ATOMIC: allowed = word[MAP_ENABLE] && word[MAP_ATOMIC];
      default:   allowed = 1'b0;
    endcase
  end

  // Read the peer state, counting a fence written in this cycle as written.
  // A revive in this cycle is not taken early.
  assign chk_peer = word[MAP_PEER_LO +: PEER_W];
  assign bypass = word_valid && word_dead && word_peer == chk_peer;
  assign dead = bypass || shadow_dead[chk_peer];
  assign chk_epoch = bypass ? word_epoch : shadow_epoch[chk_peer];

  // Classify the request
  assign chk_forward_local = allowed && !remote;
  assign chk_forward_store = allowed && remote && is_store && !dead;
  assign chk_allocate = allowed && remote && !is_store && !dead;
  assign chk_immediate = !is_store && (!allowed || (remote && dead));
  assign chk_drop = is_store && (!allowed || (remote && dead));
  assign chk_status = allowed ? STATUS_FENCED : STATUS_REFUSED;

endmodule
