// Slice south response check

module plf_slice_response #(
  parameter int ENTRIES = 128
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_mode,

  // South response port
  input  logic                    xb_rsp_valid,
  output logic                    xb_rsp_ready,
  input  logic [95:0]             xb_rsp_hdr,

  input  logic                    holdoff,

  // Entry and fence state
  input  logic [ENTRIES-1:0]      entry_valid,
  input  logic [ENTRIES-1:0]      entry_doomed,
  input  logic [ENTRIES-1:0]      entry_poisoned,
  input  logic [ENTRIES-1:0][5:0] entry_peer,
  input  logic [ENTRIES-1:0][3:0] entry_epoch,
  input  logic [63:0][3:0]        shadow_epoch,
  input  logic                    word_valid,
  input  logic [5:0]              word_peer,
  input  logic [3:0]              word_epoch,
  input  logic                    word_dead,

  // Payload read port, shared with the retire engine
  input  logic                    pick_valid,
  input  logic [6:0]              pick_index,
  input  logic                    read_credit,
  output logic                    retire_issue,
  output logic                    response_issue,
  output logic [ENTRIES-1:0]      response_entry,
  output logic                    read_valid,
  output logic [6:0]              read_index,
  output logic                    read_retire,
  output logic [2:0]              read_status,
  output logic [63:0]             read_data,

  output logic                    stale_dropped
);

  import plf_pkg::*;

  // Fields of the south response that the slice uses
  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  epoch;
    logic [5:0]  peer;
    logic [6:0]  index;
    logic [2:0]  status;
  } response_t;

  response_t          incoming;
  response_t          main_rsp;
  response_t          skid_rsp;
  response_t          check_rsp;
  logic [ENTRIES-1:0] main_entry;
  logic      main_valid;
  logic      skid_valid;
  logic      check_valid;
  logic      check_free;
  logic      check_done;
  logic      accept;
  logic      main_free;
  logic      main_load;
  logic      skid_load;
  logic      skid_valid_next;
  logic      main_clk;
  logic      skid_clk;
  logic      check_clk;

  assign incoming.data = xb_rsp_hdr[XRSP_DATA_LO +: 64];
  assign incoming.epoch = xb_rsp_hdr[XRSP_EPOCH_LO +: EPOCH_W];
  assign incoming.peer = xb_rsp_hdr[XRSP_PEER_LO +: PEER_W];
  assign incoming.index = xb_rsp_hdr[XRSP_INDEX_LO +: INDEX_W];
  assign incoming.status = xb_rsp_hdr[XRSP_STATUS_LO +: 3];

  // Take responses into the main register, or into the skid entry while it waits
  assign accept = xb_rsp_valid && xb_rsp_ready;
  assign check_free = !check_valid || check_done;
  assign main_free = !main_valid || check_free;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = accept && !main_free;
  assign skid_valid_next = (skid_valid && !main_free) || skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= (main_valid && !check_free) || main_load;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      xb_rsp_ready <= 1'b0;
    end else begin
      xb_rsp_ready <= !skid_valid_next;
    end
  end

  plf_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_mode(scan_mode),
    .gated_clk(main_clk)
  );

  plf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_mode(scan_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_rsp <= skid_valid ? skid_rsp : incoming;
  end

  // Decode the entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      main_entry[i] = main_rsp.index == 7'(i);
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_rsp <= incoming;
  end

  // Read the entry and the epoch that the shadow copy holds after this cycle
  logic       entry_live;
  logic [5:0] entry_peer_read;
  logic [3:0] entry_epoch_read;
  logic       word_hits;
  logic [3:0] current_epoch;
  logic       released;
  logic       first_check;

  always_comb begin
    entry_live = 1'b0;
    entry_peer_read = '0;
    entry_epoch_read = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_live = entry_live || (main_entry[i] && entry_valid[i] && !entry_doomed[i] && !entry_poisoned[i]);
      entry_peer_read = entry_peer_read | (main_entry[i] ? entry_peer[i] : '0);
      entry_epoch_read = entry_epoch_read | (main_entry[i] ? entry_epoch[i] : '0);
    end
  end

  assign word_hits = word_valid && word_peer == main_rsp.peer;
  assign current_epoch = word_hits ? word_epoch : shadow_epoch[main_rsp.peer];

  // Fail a second response for the entry that the check stage frees in this cycle
  assign released = response_issue && check_rsp.index == main_rsp.index;
  assign first_check = entry_live && entry_peer_read == main_rsp.peer && entry_epoch_read == main_rsp.epoch
                    && current_epoch == main_rsp.epoch && !(word_hits && word_dead) && !released;

  // Load the check stage
  logic               check_passed;
  logic               check_word_hits;
  logic               passes;

  plf_clock_gate u_check_gate (
    .clk(clk),
    .enable(main_valid && check_free),
    .scan_mode(scan_mode),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_rsp <= main_rsp;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      response_entry[i] = check_rsp.index == 7'(i);
    end
  end

  assign check_word_hits = word_valid && word_peer == check_rsp.peer;

  // Fail a waiting response once an update word moves its peer on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_passed <= 1'b0;
    end else if (check_free) begin
      check_valid <= main_valid;
      check_passed <= first_check;
    end else if (check_word_hits && (word_dead || word_epoch != check_rsp.epoch)) begin
      check_passed <= 1'b0;
    end
  end

  // Fail the response if its peer is fenced in this cycle
  assign passes = check_passed && !holdoff && !(check_word_hits && word_dead);

  // Give the read port to the retire engine first
  assign retire_issue = pick_valid && read_credit;
  assign response_issue = check_valid && passes && read_credit && !retire_issue;
  assign read_valid = retire_issue || response_issue;
  assign read_index = retire_issue ? pick_index : check_rsp.index;
  assign read_retire = retire_issue;
  assign read_status = check_rsp.status;
  assign read_data = check_rsp.data;

  // Drop a stale response at once, hold a passing one until it gets the port
  assign check_done = check_valid && (!passes || response_issue);
  assign stale_dropped = check_valid && !passes;

endmodule
