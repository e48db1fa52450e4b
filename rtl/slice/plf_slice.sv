// Transaction-table slice

module plf_slice #(
  parameter int ENTRIES = plf_pkg::ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         pg_req_valid,
  output logic         pg_req_ready,
  input  logic [127:0] pg_req_hdr,
  output logic         pg_rsp_valid,
  input  logic         pg_rsp_ready,
  output logic [95:0]  pg_rsp_hdr,

  output logic         xb_req_valid,
  input  logic         xb_req_ready,
  output logic [127:0] xb_req_hdr,
  input  logic         xb_rsp_valid,
  output logic         xb_rsp_ready,
  input  logic [95:0]  xb_rsp_hdr,

  input  logic         upd_valid,
  input  logic         upd_decision,
  input  logic [5:0]   upd_peer,
  input  logic [3:0]   upd_epoch,
  input  logic         upd_dead,

  input  logic         holdoff,
  output logic [5:0]   drain_peer,
  output logic         drain_busy,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,

  output logic         irq
);

  import plf_pkg::*;

  // Chains are stitched after synthesis
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = scan_en ^ ^scan_in;

  // Register the reset once more for the pipeline and the table, because its
  // fan-out needs the whole cycle. The port handshake flops take either
  // reset, so that they close on the second edge after rst_n falls and open
  // only with the logic behind them. The shadow copy and the configuration
  // registers stay on rst_n, so that an update word or an access in the first
  // cycle after reset is not lost.
  logic reset_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign port_rst_n = rst_n && reset_n;

  // Hold-off input register
  logic holdoff_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holdoff_q <= 1'b1;
    end else begin
      holdoff_q <= holdoff;
    end
  end

  // Update word and shadow copy
  logic             word_valid;
  logic [5:0]       word_peer;
  logic [3:0]       word_epoch;
  logic             word_dead;
  logic [63:0]      shadow_dead;
  logic [63:0][3:0] shadow_epoch;

  plf_slice_shadow u_shadow (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_peer(upd_peer),
    .upd_epoch(upd_epoch),
    .upd_dead(upd_dead),
    .word_valid(word_valid),
    .word_peer(word_peer),
    .word_epoch(word_epoch),
    .word_dead(word_dead),
    .dead(shadow_dead),
    .epoch(shadow_epoch)
  );

  // Ingress and region map
  logic         advance;
  logic         clearing;
  logic         map_request;
  logic         map_write;
  logic [7:0]   map_addr;
  logic [31:0]  map_wdata;
  logic         map_done;
  logic [31:0]  map_rdata;
  logic         rmap_valid;
  logic [127:0] rmap_hdr;
  logic [10:0]  rmap_word;

  plf_slice_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(port_rst_n),
    .scan_mode(scan_mode),
    .pg_req_valid(pg_req_valid),
    .pg_req_ready(pg_req_ready),
    .pg_req_hdr(pg_req_hdr),
    .holdoff(holdoff_q),
    .advance(advance),
    .clearing(clearing),
    .map_request(map_request),
    .map_write(map_write),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .map_rdata(map_rdata),
    .rmap_valid(rmap_valid),
    .rmap_hdr(rmap_hdr),
    .rmap_word(rmap_word)
  );

  // Check stage
  logic         chk_valid;
  logic [127:0] chk_hdr;
  logic         chk_forward_local;
  logic         chk_forward_store;
  logic         chk_allocate;
  logic         chk_immediate;
  logic         chk_drop;
  logic [3:0]   chk_status;
  logic [5:0]   chk_peer;
  logic [3:0]   chk_epoch;

  plf_slice_check u_check (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .advance(advance),
    .rmap_valid(rmap_valid),
    .rmap_hdr(rmap_hdr),
    .rmap_word(rmap_word),
    .shadow_dead(shadow_dead),
    .shadow_epoch(shadow_epoch),
    .word_valid(word_valid),
    .word_peer(word_peer),
    .word_epoch(word_epoch),
    .word_dead(word_dead),
    .chk_valid(chk_valid),
    .chk_hdr(chk_hdr),
    .chk_forward_local(chk_forward_local),
    .chk_forward_store(chk_forward_store),
    .chk_allocate(chk_allocate),
    .chk_immediate(chk_immediate),
    .chk_drop(chk_drop),
    .chk_status(chk_status),
    .chk_peer(chk_peer),
    .chk_epoch(chk_epoch)
  );

  // Allocation stage
  logic         free_valid;
  logic [6:0]   free_index;
  logic         alloc_fire;
  logic         alloc_doomed;
  logic [5:0]   alloc_peer;
  logic [3:0]   alloc_epoch;
  logic         out_ready;
  logic         error_ready;
  logic         out_push;
  logic [127:0] out_hdr;
  logic         error_push;
  logic [79:0]  error_hdr;
  logic         store_dropped;

  plf_slice_alloc u_alloc (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .chk_valid(chk_valid),
    .chk_hdr(chk_hdr),
    .chk_forward_local(chk_forward_local),
    .chk_forward_store(chk_forward_store),
    .chk_allocate(chk_allocate),
    .chk_immediate(chk_immediate),
    .chk_drop(chk_drop),
    .chk_status(chk_status),
    .chk_peer(chk_peer),
    .chk_epoch(chk_epoch),
    .shadow_dead(shadow_dead),
    .shadow_epoch(shadow_epoch),
    .word_valid(word_valid),
    .word_peer(word_peer),
    .word_epoch(word_epoch),
    .word_dead(word_dead),
    .free_valid(free_valid),
    .free_index(free_index),
    .alloc_fire(alloc_fire),
    .alloc_doomed(alloc_doomed),
    .alloc_peer(alloc_peer),
    .alloc_epoch(alloc_epoch),
    .out_ready(out_ready),
    .error_ready(error_ready),
    .advance(advance),
    .out_push(out_push),
    .out_hdr(out_hdr),
    .error_push(error_push),
    .error_hdr(error_hdr),
    .store_dropped(store_dropped)
  );

  // Output stage
  plf_slice_egress u_egress (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(port_rst_n),
    .scan_mode(scan_mode),
    .push(out_push),
    .push_hdr(out_hdr),
    .out_ready(out_ready),
    .xb_req_valid(xb_req_valid),
    .xb_req_ready(xb_req_ready),
    .xb_req_hdr(xb_req_hdr)
  );

  // Transaction table
  logic                    retire_issue;
  logic                    pick_valid;
  logic [ENTRIES-1:0]      pick;
  logic [6:0]              pick_index;
  logic                    response_issue;
  logic [ENTRIES-1:0]      response_entry;
  logic                    read_valid;
  logic [6:0]              read_index;
  logic                    read_retire;
  logic [2:0]              read_status;
  logic [63:0]             read_data;
  logic                    result_valid;
  logic [6:0]              result_index;
  logic                    result_retire;
  logic                    result_send;
  logic [95:0]             result_hdr;
  logic                    result_corrected;
  logic                    result_uncorrectable;
  logic                    result_poison;
  logic                    unpoison_valid;
  logic [6:0]              unpoison_index;
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_doomed;
  logic [ENTRIES-1:0]      entry_poisoned;
  logic [ENTRIES-1:0][5:0] entry_peer;
  logic [ENTRIES-1:0][3:0] entry_epoch;
  logic [7:0]              valid_count;
  logic [7:0]              doomed_count;
  logic                    poison_any;
  logic [6:0]              poison_index;

  plf_slice_table #(
    .ENTRIES(ENTRIES)
  ) u_table (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .upd_valid(upd_valid),
    .upd_decision(upd_decision),
    .upd_peer(upd_peer),
    .upd_dead(upd_dead),
    .free_valid(free_valid),
    .free_index(free_index),
    .alloc_fire(alloc_fire),
    .alloc_doomed(alloc_doomed),
    .alloc_peer(alloc_peer),
    .alloc_epoch(alloc_epoch),
    .retire_issue(retire_issue),
    .retire_entry(pick),
    .response_issue(response_issue),
    .response_entry(response_entry),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_poison(result_poison),
    .unpoison_valid(unpoison_valid),
    .unpoison_index(unpoison_index),
    .entry_valid(entry_valid),
    .entry_doomed(entry_doomed),
    .entry_poisoned(entry_poisoned),
    .entry_peer(entry_peer),
    .entry_epoch(entry_epoch),
    .drain_peer(drain_peer),
    .drain_busy(drain_busy),
    .valid_count(valid_count),
    .doomed_count(doomed_count),
    .poison_any(poison_any),
    .poison_index(poison_index)
  );

  // Retire engine

  plf_slice_retire #(
    .ENTRIES(ENTRIES)
  ) u_retire (
    .clk(clk),
    .rst_n(reset_n),
    .entry_doomed(entry_doomed),
    .retire_issue(retire_issue),
    .pick_valid(pick_valid),
    .pick(pick),
    .pick_index(pick_index)
  );

  // South response check
  logic read_credit;
  logic stale_dropped;

  plf_slice_response #(
    .ENTRIES(ENTRIES)
  ) u_response (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(port_rst_n),
    .scan_mode(scan_mode),
    .xb_rsp_valid(xb_rsp_valid),
    .xb_rsp_ready(xb_rsp_ready),
    .xb_rsp_hdr(xb_rsp_hdr),
    .holdoff(holdoff_q),
    .entry_valid(entry_valid),
    .entry_doomed(entry_doomed),
    .entry_poisoned(entry_poisoned),
    .entry_peer(entry_peer),
    .entry_epoch(entry_epoch),
    .shadow_epoch(shadow_epoch),
    .word_valid(word_valid),
    .word_peer(word_peer),
    .word_epoch(word_epoch),
    .word_dead(word_dead),
    .pick_valid(pick_valid),
    .pick_index(pick_index),
    .read_credit(read_credit),
    .retire_issue(retire_issue),
    .response_issue(response_issue),
    .response_entry(response_entry),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_retire(read_retire),
    .read_status(read_status),
    .read_data(read_data),
    .stale_dropped(stale_dropped)
  );

  // Payload store
  logic [5:0] inject_bit_a;
  logic [5:0] inject_bit_b;
  logic [3:0] inject_flip;

  plf_slice_payload u_payload (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .write_valid(alloc_fire),
    .write_index(free_index),
    .write_tag(out_hdr[REQ_TAG_LO +: TAG_W]),
    .write_ret(out_hdr[REQ_RET_LO +: RET_W]),
    .write_op(out_hdr[REQ_OP_LO +: 2]),
    .write_addr(out_hdr[REQ_ADDR_LO +: ADDR_W]),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_flip(inject_flip),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_retire(read_retire),
    .read_status(read_status),
    .read_data(read_data),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_retire(result_retire),
    .result_send(result_send),
    .result_hdr(result_hdr),
    .result_corrected(result_corrected),
    .result_uncorrectable(result_uncorrectable),
    .result_poison(result_poison)
  );

  // North response port
  plf_slice_north_arbiter u_north (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(port_rst_n),
    .scan_mode(scan_mode),
    .read_issue(read_valid),
    .read_credit(read_credit),
    .result_valid(result_valid),
    .result_send(result_send),
    .result_retire(result_retire),
    .result_hdr(result_hdr),
    .error_push(error_push),
    .error_hdr(error_hdr),
    .error_ready(error_ready),
    .pg_rsp_valid(pg_rsp_valid),
    .pg_rsp_ready(pg_rsp_ready),
    .pg_rsp_hdr(pg_rsp_hdr)
  );

  // Configuration registers
  plf_slice_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .irq(irq),
    .clearing(clearing),
    .map_request(map_request),
    .map_write(map_write),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .map_rdata(map_rdata),
    .store_dropped(store_dropped),
    .stale_dropped(stale_dropped),
    .ecc_corrected(result_valid && result_corrected),
    .ecc_uncorrectable(result_valid && result_uncorrectable),
    .ecc_poisoned(result_valid && result_poison),
    .payload_write(alloc_fire),
    .valid_count(valid_count),
    .doomed_count(doomed_count),
    .poison_any(poison_any),
    .poison_index(poison_index),
    .unpoison_valid(unpoison_valid),
    .unpoison_index(unpoison_index),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_flip(inject_flip)
  );

endmodule
