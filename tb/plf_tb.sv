// Peer-loss fence unit testbench

module plf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import plf_ref_pkg::*;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  longint cycle_limit = 120000;
  plf_ref_random rng;
  plf_ref_unit unit;

  // Clocks and resets
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  longint cycle = 0;
  bit clocks_on = 0;

  // Request and response ports of the four groups
  logic [3:0] pg_req_valid = 4'b0;
  wire [3:0] pg_req_ready;
  logic [127:0] pg_req_hdr [4];
  wire [3:0] pg_rsp_valid;
  logic [3:0] pg_rsp_ready = 4'b0;
  wire [95:0] pg_rsp_hdr [4];
  logic [15:0] link_up = 16'hFFFF;
  logic [3:0] hb_valid = 4'b0;
  logic [5:0] hb_peer [4];
  wire [3:0] xb_req_valid;
  logic [3:0] xb_req_ready = 4'b0;
  wire [127:0] xb_req_hdr [4];
  logic [3:0] xb_rsp_valid = 4'b0;
  wire [3:0] xb_rsp_ready;
  logic [95:0] xb_rsp_hdr [4];

  // Pruner ports
  logic [3:0] lk_req_valid = 4'b0;
  wire [3:0] lk_req_ready;
  logic [9:0] lk_req_group [4];
  logic [3:0] lk_req_open = 4'b0;
  logic [5:0] lk_req_reduction [4];
  logic [1:0] lk_req_gen [4];
  wire [3:0] lk_rsp_valid;
  wire [63:0] lk_rsp_mask [4];
  wire [6:0] lk_rsp_count [4];
  logic [3:0] red_arr_valid = 4'b0;
  wire [3:0] red_arr_ready;
  logic [5:0] red_arr_reduction [4];
  logic [5:0] red_arr_peer [4];
  logic [1:0] red_arr_gen [4];
  wire red_cls_valid;
  wire [5:0] red_cls_reduction;
  wire red_cls_status;
  wire [1:0] red_cls_gen;

  // Management ports
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'b0;
  logic [1:0] ahb_htrans = 2'b0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'b0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'b0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire mgmt_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = 9'b0;
  wire [8:0] scan_out;

  plf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .pg0_req_valid(pg_req_valid[0]),
    .pg0_req_ready(pg_req_ready[0]),
    .pg0_req_hdr(pg_req_hdr[0]),
    .pg0_rsp_valid(pg_rsp_valid[0]),
    .pg0_rsp_ready(pg_rsp_ready[0]),
    .pg0_rsp_hdr(pg_rsp_hdr[0]),
    .hb0_valid(hb_valid[0]),
    .hb0_peer(hb_peer[0]),
    .xb0_req_valid(xb_req_valid[0]),
    .xb0_req_ready(xb_req_ready[0]),
    .xb0_req_hdr(xb_req_hdr[0]),
    .xb0_rsp_valid(xb_rsp_valid[0]),
    .xb0_rsp_ready(xb_rsp_ready[0]),
    .xb0_rsp_hdr(xb_rsp_hdr[0]),
    .lk0_req_valid(lk_req_valid[0]),
    .lk0_req_ready(lk_req_ready[0]),
    .lk0_req_group(lk_req_group[0]),
    .lk0_req_open(lk_req_open[0]),
    .lk0_req_reduction(lk_req_reduction[0]),
    .lk0_req_gen(lk_req_gen[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_mask(lk_rsp_mask[0]),
    .lk0_rsp_count(lk_rsp_count[0]),
    .red0_arr_valid(red_arr_valid[0]),
    .red0_arr_ready(red_arr_ready[0]),
    .red0_arr_reduction(red_arr_reduction[0]),
    .red0_arr_peer(red_arr_peer[0]),
    .red0_arr_gen(red_arr_gen[0]),
    .pg1_req_valid(pg_req_valid[1]),
    .pg1_req_ready(pg_req_ready[1]),
    .pg1_req_hdr(pg_req_hdr[1]),
    .pg1_rsp_valid(pg_rsp_valid[1]),
    .pg1_rsp_ready(pg_rsp_ready[1]),
    .pg1_rsp_hdr(pg_rsp_hdr[1]),
    .hb1_valid(hb_valid[1]),
    .hb1_peer(hb_peer[1]),
    .xb1_req_valid(xb_req_valid[1]),
    .xb1_req_ready(xb_req_ready[1]),
    .xb1_req_hdr(xb_req_hdr[1]),
    .xb1_rsp_valid(xb_rsp_valid[1]),
    .xb1_rsp_ready(xb_rsp_ready[1]),
    .xb1_rsp_hdr(xb_rsp_hdr[1]),
    .lk1_req_valid(lk_req_valid[1]),
    .lk1_req_ready(lk_req_ready[1]),
    .lk1_req_group(lk_req_group[1]),
    .lk1_req_open(lk_req_open[1]),
    .lk1_req_reduction(lk_req_reduction[1]),
    .lk1_req_gen(lk_req_gen[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_mask(lk_rsp_mask[1]),
    .lk1_rsp_count(lk_rsp_count[1]),
    .red1_arr_valid(red_arr_valid[1]),
    .red1_arr_ready(red_arr_ready[1]),
    .red1_arr_reduction(red_arr_reduction[1]),
    .red1_arr_peer(red_arr_peer[1]),
    .red1_arr_gen(red_arr_gen[1]),
    .pg2_req_valid(pg_req_valid[2]),
    .pg2_req_ready(pg_req_ready[2]),
    .pg2_req_hdr(pg_req_hdr[2]),
    .pg2_rsp_valid(pg_rsp_valid[2]),
    .pg2_rsp_ready(pg_rsp_ready[2]),
    .pg2_rsp_hdr(pg_rsp_hdr[2]),
    .hb2_valid(hb_valid[2]),
    .hb2_peer(hb_peer[2]),
    .xb2_req_valid(xb_req_valid[2]),
    .xb2_req_ready(xb_req_ready[2]),
    .xb2_req_hdr(xb_req_hdr[2]),
    .xb2_rsp_valid(xb_rsp_valid[2]),
    .xb2_rsp_ready(xb_rsp_ready[2]),
    .xb2_rsp_hdr(xb_rsp_hdr[2]),
    .lk2_req_valid(lk_req_valid[2]),
    .lk2_req_ready(lk_req_ready[2]),
    .lk2_req_group(lk_req_group[2]),
    .lk2_req_open(lk_req_open[2]),
    .lk2_req_reduction(lk_req_reduction[2]),
    .lk2_req_gen(lk_req_gen[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]),
    .lk2_rsp_mask(lk_rsp_mask[2]),
    .lk2_rsp_count(lk_rsp_count[2]),
    .red2_arr_valid(red_arr_valid[2]),
    .red2_arr_ready(red_arr_ready[2]),
    .red2_arr_reduction(red_arr_reduction[2]),
    .red2_arr_peer(red_arr_peer[2]),
    .red2_arr_gen(red_arr_gen[2]),
    .pg3_req_valid(pg_req_valid[3]),
    .pg3_req_ready(pg_req_ready[3]),
    .pg3_req_hdr(pg_req_hdr[3]),
    .pg3_rsp_valid(pg_rsp_valid[3]),
    .pg3_rsp_ready(pg_rsp_ready[3]),
    .pg3_rsp_hdr(pg_rsp_hdr[3]),
    .hb3_valid(hb_valid[3]),
    .hb3_peer(hb_peer[3]),
    .xb3_req_valid(xb_req_valid[3]),
    .xb3_req_ready(xb_req_ready[3]),
    .xb3_req_hdr(xb_req_hdr[3]),
    .xb3_rsp_valid(xb_rsp_valid[3]),
    .xb3_rsp_ready(xb_rsp_ready[3]),
    .xb3_rsp_hdr(xb_rsp_hdr[3]),
    .lk3_req_valid(lk_req_valid[3]),
    .lk3_req_ready(lk_req_ready[3]),
    .lk3_req_group(lk_req_group[3]),
    .lk3_req_open(lk_req_open[3]),
    .lk3_req_reduction(lk_req_reduction[3]),
    .lk3_req_gen(lk_req_gen[3]),
    .lk3_rsp_valid(lk_rsp_valid[3]),
    .lk3_rsp_mask(lk_rsp_mask[3]),
    .lk3_rsp_count(lk_rsp_count[3]),
    .red3_arr_valid(red_arr_valid[3]),
    .red3_arr_ready(red_arr_ready[3]),
    .red3_arr_reduction(red_arr_reduction[3]),
    .red3_arr_peer(red_arr_peer[3]),
    .red3_arr_gen(red_arr_gen[3]),
    .link_up(link_up),
    .red_cls_valid(red_cls_valid),
    .red_cls_reduction(red_cls_reduction),
    .red_cls_status(red_cls_status),
    .red_cls_gen(red_cls_gen),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .mgmt_irq(mgmt_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation
  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Keep the reference clock off the fabric clock edges
  initial begin
    wait (clocks_on);
    #1.3;
    forever #5.0 ref_clk = ~ref_clk;
  end

  // Bench state of the request side
  plf_ref_request req_queue[4][$];
  plf_ref_request req_current[4];
  plf_ref_request sent_log[4][$];
  int req_gap[4];
  int unsigned accepted[4];
  logic [11:0] next_tag[4];
  int rsp_ready_pct[4];
  bit rsp_hold[4];
  int xb_ready_pct[4];
  bit responder_on[4];
  bit hold_all[4];
  int rsp_lat_min[4];
  int rsp_lat_max[4];
  bit exact_enabled[4];
  longint last_xb_low[4];
  longint last_rsp_low[4];
  longint last_req_ready[4];
  plf_ref_request held[4][$];

  typedef struct {
    longint due;
    logic [95:0] hdr;
  } scheduled_t;

  scheduled_t rsp_sched[4][$];
  logic [95:0] rsp_direct[4][$];
  bit rsp_busy[4];
  logic [95:0] rsp_current[4];
  bit xb_waiting[4];
  logic [127:0] xb_waiting_hdr[4];
  bit pg_waiting[4];
  logic [95:0] pg_waiting_hdr[4];

  typedef struct {
    longint at;
    logic [95:0] hdr;
  } answer_t;

  answer_t answers[4][$];
  longint forwards[4];

  // Bench state of the pruner side
  typedef struct {
    int group;
    bit open;
    int reduction;
    logic [1:0] gen;
  } lookup_t;

  typedef struct {
    int reduction;
    int peer;
    logic [1:0] gen;
  } arrival_t;

  typedef struct {
    longint at;
    int reduction;
    bit aborted;
    logic [1:0] gen;
  } close_t;

  typedef struct {
    longint at;
    logic [63:0] mask;
  } result_t;

  lookup_t lk_queue[4][$];
  bit lk_busy[4];
  lookup_t lk_current[4];
  int lk_gap[4];
  int unsigned lk_served[4];
  longint lk_first_accept[4];
  longint arr_first_accept[4];
  result_t lk_results[4][$];
  bit lk_log_on = 0;
  arrival_t arr_queue[4][$];
  bit arr_busy[4];
  arrival_t arr_current[4];
  int arr_gap[4];
  close_t close_log[$];
  logic [1:0] red_gen[REDUCTIONS];
  bit red_claimed[REDUCTIONS];
  bit arr_scheduled[REDUCTIONS];

  // Heartbeats and ticks
  int hb_queue[4][$];
  int ref_edges = 0;
  longint tick_stamps[$];
  longint irq_rise = -1;
  longint irq_changed_at = 0;

  // Automatic traffic
  bit req_auto[4];
  bit lk_auto[4];
  int lk_slot[4];
  bit red_auto = 0;
  bit hb_auto = 0;
  bit trace_on = 0;
  int hb_auto_peers = 64;
  logic [63:0] auto_peers = '1;
  int mix_local = 5;
  int mix_refused = 3;
  int mix_reserved = 1;
  int mix_store = 25;
  int mix_atomic = 10;
  int lk_words = 8;
  int open_chance = 4;

  // Fabric reset tracking
  bit armed = 0;
  bit in_reset = 1;
  longint reset_start = 0;
  longint reset_release = -100;
  bit fabric_open = 0;
  bit power_up = 1;
  bit holdoff_late_reported = 0;
  longint quiet_changed_at = 0;
  int unsigned reset_count = 0;

  // AHB-Lite master
  typedef struct {
    logic [31:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic sel;
    logic keep;
    logic done;
    logic error;
    logic [31:0] rdata;
    longint start;
    longint finish;
    int waits;
  } xfer_t;

  xfer_t xfer[int];
  int xfer_count = 0;
  int ahb_issue[$];
  int ahb_address = -1;
  int ahb_data = -1;
  logic ahb_other = 1'b0;
  bit ahb_error_first = 0;
  bit ahb_idle_sel = 0;
  int ahb_slice_waits = 0;
  int ahb_slice_accesses = 0;
  int ahb_pruner_waits = 0;
  int ahb_pruner_accesses = 0;

  assign ahb_hready = ahb_other ? 1'b1 : ahb_hreadyout;

  // Print progress
  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // Build a request header around a region and an operation
  function automatic plf_ref_request new_request(int g, logic [1:0] op, int region);
    plf_ref_request r = new();
    logic [63:0] bits = rng.next();
    logic [63:0] more = rng.next();
    logic [11:0] tag = next_tag[g];
    while (!unit.slice[g].tag_free(tag))
      tag = tag + 12'd1;
    next_tag[g] = tag + 12'd1;
    r.slice = g;
    r.op = op;
    r.tag = tag;
    r.ret = bits[15:0];
    r.region = 8'(region);
    r.addr = {8'(region), more[39:0]};
    r.hdr = {bits[31:16], r.addr, bits[46:32], bits[63:47], r.ret, r.tag, more[41:40], op};
    r.index = -1;
    return r;
  endfunction

  function automatic plf_ref_request send(int g, logic [1:0] op, int region);
    plf_ref_request r = new_request(g, op, region);
    req_queue[g].push_back(r);
    sent_log[g].push_back(r);
    return r;
  endfunction

  function automatic void send_many(int g, logic [1:0] op, int region, int count);
    repeat (count)
      void'(send(g, op, region));
  endfunction

  // Response from the crossbar for a forwarded entry
  function automatic logic [95:0] response_for(plf_ref_request r);
    logic [63:0] bits = rng.next();
    return {rng.next(), bits[5:0], r.epoch, 6'(r.peer), bits[10:6], 7'(r.index), bits[14:11]};
  endfunction

  function automatic logic [95:0] response_raw(int index, int peer, logic [3:0] epoch);
    logic [63:0] bits = rng.next();
    return {rng.next(), bits[5:0], epoch, 6'(peer), bits[10:6], 7'(index), bits[14:11]};
  endfunction

  function automatic void schedule_response(int g, plf_ref_request r, longint due);
    scheduled_t item;
    item.due = due;
    item.hdr = response_for(r);
    rsp_sched[g].push_back(item);
  endfunction

  // Send every held response, one every spacing cycles from the given delay
  function automatic void respond_held(int g, int delay, int spacing);
    int i = 0;
    foreach (held[g][k]) begin
      held[g][k].hold_response = 0;
      if (!held[g][k].answered && !held[g][k].poisoned) begin
        schedule_response(g, held[g][k], cycle + delay + i * spacing);
        i++;
      end
    end
    held[g].delete();
  endfunction

  // Standard region map with peers 0 to 63, local regions and limited permissions
  function automatic logic [31:0] standard_region(int g, int r);
    logic [31:0] spare = 32'(r * 32'h9E37_79B1 + g * 32'h85EB_CA6B) & 32'hFFFF_F800;
    if (r < 64)
      return spare | 32'h1F | 32'(r << 5);
    if (r < 72)
      return spare | 32'h0F;
    case (r)
      72: return spare | 32'h13 | 32'(48 << 5);
      73: return spare | 32'h15 | 32'(49 << 5);
      74: return spare | 32'h19 | 32'(50 << 5);
      75: return spare | 32'h11 | 32'(51 << 5);
      76: return spare | 32'h1E | 32'(52 << 5);
      77: return spare | 32'h03;
      78: return spare | 32'h05;
      79: return spare | 32'h1B | 32'(53 << 5);
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [63:0] standard_group(int k);
    plf_ref_random local_rng = new(seed * 7919 + k);
    logic [63:0] first = local_rng.next();
    logic [63:0] second = local_rng.next();
    logic [63:0] third = local_rng.next();
    logic [63:0] fourth = local_rng.next();
    logic [63:0] mask = first & second | third & fourth;
    if (k == 126)
      return 64'h0;
    if (k == 127)
      return '1;
    return mask == 0 ? 64'h1 << (k % 64) : mask;
  endfunction

  // Requests of the automatic traffic
  function automatic int pick_peer();
    int p = rng.below(64);
    for (int i = 0; i < 64 && !auto_peers[p]; i++)
      p = (p + 1) % 64;
    return p;
  endfunction

  function automatic plf_ref_request auto_request(int g);
    int pick = rng.below(100);
    plf_ref_request r;
    logic [1:0] op;
    int region;
    if (pick < mix_local) begin
      region = 64 + rng.below(8);
      op = OP_LOAD;
      if (rng.chance(50))
        op = OP_STORE;
    end else if (pick < mix_local + mix_refused) begin
      region = 72 + rng.below(8);
      if (rng.chance(50))
        region = 80 + rng.below(176);
      op = 2'(rng.below(3));
    end else if (pick < mix_local + mix_refused + mix_reserved) begin
      region = rng.below(64);
      op = OP_RESERVED;
    end else begin
      region = pick_peer();
      pick = rng.below(100);
      op = pick < mix_store ? OP_STORE : pick < mix_store + mix_atomic ? OP_ATOMIC : OP_LOAD;
    end
    r = new_request(g, op, region);
    return r;
  endfunction

  // Lookups of the automatic traffic keep the four ports on four banks
  function automatic lookup_t auto_lookup(int port);
    lookup_t l;
    int slot = lk_slot[port];
    int bank = (2 * port + slot) % 8;
    bit open_now;
    l.group = int'(rng.below(lk_words)) * 8 + bank;
    l.open = 0;
    l.reduction = 0;
    l.gen = 0;
    lk_slot[port] = slot + 1;
    open_now = rng.chance(open_chance);
    if (red_auto && slot % 4 == port && open_now) begin
      int r = rng.below(REDUCTIONS);
      for (int i = 0; i < REDUCTIONS; i++) begin
        int candidate = (r + i) % REDUCTIONS;
        if (!red_claimed[candidate] && !unit.pruner.reduction[candidate].open &&
            !unit.pruner.reduction[candidate].opening) begin
          red_claimed[candidate] = 1;
          red_gen[candidate] = red_gen[candidate] + 2'd1;
          l.open = 1;
          l.reduction = candidate;
          l.gen = red_gen[candidate];
          break;
        end
      end
    end
    return l;
  endfunction

  // Queue one arrival for every expected member of each newly opened reduction
  function automatic void schedule_arrivals();
    for (int r = 0; r < REDUCTIONS; r++) begin
      plf_ref_reduction red = unit.pruner.reduction[r];
      if (red_claimed[r] && red.open && !arr_scheduled[r]) begin
        arr_scheduled[r] = 1;
        for (int p = 0; p < PEERS; p++)
          if (red.expected[p]) begin
            arrival_t a;
            a.reduction = r;
            a.peer = p;
            a.gen = red.gen;
            arr_queue[rng.below(4)].push_back(a);
          end
      end
    end
  endfunction

  function automatic bit lookup_idle();
    for (int port = 0; port < 4; port++)
      if (lk_queue[port].size() != 0 || lk_busy[port] || arr_queue[port].size() != 0 || arr_busy[port])
        return 0;
    return unit.pruner.outstanding() == 0;
  endfunction

  function automatic int requests_waiting();
    int total = 0;
    for (int g = 0; g < 4; g++) begin
      total += req_queue[g].size() + rsp_sched[g].size() + rsp_direct[g].size();
      if (req_current[g] != null)
        total++;
      if (rsp_busy[g])
        total++;
      foreach (unit.slice[g].by_tag[tag]) begin
        plf_ref_request r = unit.slice[g].by_tag[tag];
        if (!r.hold_response && (r.op != OP_STORE || r.accepted > cycle - 30))
          total++;
      end
    end
    return total;
  endfunction

  // Restart the model and the bench records at a fabric reset
  function automatic void fabric_reset_seen();
    unit.reset(cycle);
    for (int g = 0; g < 4; g++) begin
      held[g].delete();
      xb_waiting[g] = 0;
      pg_waiting[g] = 0;
    end
    for (int r = 0; r < REDUCTIONS; r++) begin
      red_claimed[r] = 0;
      arr_scheduled[r] = 0;
    end
    if (ahb_address >= 0) begin
      xfer[ahb_address].done = 1;
      xfer[ahb_address].error = 1;
      ahb_address = -1;
    end
    if (ahb_data >= 0) begin
      xfer[ahb_data].done = 1;
      xfer[ahb_data].error = 1;
      ahb_data = -1;
    end
    ahb_error_first = 0;
    holdoff_late_reported = 0;
    for (int g = 0; g < 4; g++) begin
      lk_first_accept[g] = -1;
      arr_first_accept[g] = -1;
    end
    quiet_changed_at = cycle;
    reset_count++;
  endfunction

  function automatic int holdoff_ticks(bit certain);
    int total = 0;
    foreach (tick_stamps[i]) begin
      if (certain && tick_stamps[i] > reset_release + TICK_SLACK + 2 && tick_stamps[i] < cycle - TICK_SLACK - 16)
        total++;
      if (!certain && tick_stamps[i] > reset_release - TICK_SLACK - 2 && tick_stamps[i] < cycle + TICK_SLACK)
        total++;
    end
    return total;
  endfunction

  // Reset rules at the pins
  function automatic void observe_reset();
    if (!rst_n) begin
      if (!in_reset || !armed) begin
        in_reset = 1;
        reset_start = cycle;
        if (armed)
          fabric_reset_seen();
        armed = 1;
      end
    end else if (in_reset && armed) begin
      in_reset = 0;
      reset_release = cycle;
    end
    fabric_open = armed && !in_reset && cycle > reset_release + 1;
    if (!armed || fabric_open)
      return;
    if (power_up && cycle < reset_start + 4)
      return;
    // The partitions see a registered copy of the reset
    for (int g = 0; g < 4; g++) begin
      if (cycle >= reset_start + 2 && (pg_req_ready[g] !== 1'b0 || xb_rsp_ready[g] !== 1'b0 ||
                                       lk_req_ready[g] !== 1'b0 || red_arr_ready[g] !== 1'b0))
        fail($sformatf("group %0d: ready high %0d cycles after the reset pin fell (pg %b xb %b lk %b red %b)", g,
                       cycle - reset_start, pg_req_ready[g], xb_rsp_ready[g], lk_req_ready[g], red_arr_ready[g]));
      if (cycle >= reset_start + 2 && (xb_req_valid[g] !== 1'b0 || pg_rsp_valid[g] !== 1'b0))
        fail($sformatf("slice %0d: a valid is not low in fabric reset", g));
      if (cycle >= reset_start + 3 && lk_rsp_valid[g] !== 1'b0)
        fail($sformatf("lookup port %0d: lk_rsp_valid not low in fabric reset", g));
    end
    if (ahb_hreadyout !== 1'b0)
      fail($sformatf("ahb_hreadyout is not low in fabric reset (%0d cycles after the reset pin fell)",
                     cycle - reset_start));
    if (cycle >= reset_start + 3 && red_cls_valid !== 1'b0)
      fail("red_cls_valid is not low in fabric reset");
  endfunction

  // Hold-off end must follow QUIET + 1 ticks
  function automatic void observe_holdoff();
    if (!unit.holdoff)
      return;
    if (pg_req_ready != 0) begin
      if (holdoff_ticks(0) < int'(unit.fence.quiet) + 1)
        fail($sformatf("hold-off ended after at most %0d ticks, QUIET is %0d", holdoff_ticks(0), unit.fence.quiet));
      unit.holdoff = 0;
      for (int g = 0; g < 4; g++)
        unit.slice[g].holdoff_until = cycle;
      note($sformatf("hold-off ended %0d cycles after reset", cycle - reset_release));
      return;
    end
    if (!holdoff_late_reported && holdoff_ticks(1) >= int'(unit.fence.quiet) + 1 &&
        cycle > quiet_changed_at + 16) begin
      holdoff_late_reported = 1;
      fail($sformatf("hold-off still on after %0d ticks, QUIET is %0d", holdoff_ticks(1), unit.fence.quiet));
    end
    if (cycle > reset_release + 300)
      for (int g = 0; g < 4; g++)
        if (!xb_rsp_ready[g])
          fail($sformatf("slice %0d: xb_rsp_ready low during the hold-off", g));
  endfunction

  // Request side of one group
  function automatic void observe_group(int g);
    plf_ref_slice s = unit.slice[g];
    if (pg_req_ready[g])
      last_req_ready[g] = cycle;
    if (!xb_req_ready[g])
      last_xb_low[g] = cycle;
    if (!pg_rsp_ready[g])
      last_rsp_low[g] = cycle;
    s.north_low = last_rsp_low[g];

    // Take the accepted request header
    if (pg_req_valid[g] && pg_req_ready[g] && req_current[g] != null) begin
      req_current[g].accepted = cycle;
      s.accept(req_current[g]);
      accepted[g]++;
      req_current[g] = null;
    end

    // Check and take the forwarded header
    if (xb_req_valid[g]) begin
      if (xb_waiting[g] && xb_req_hdr[g] !== xb_waiting_hdr[g])
        fail($sformatf("slice %0d: xb_req_hdr changed while waiting for ready", g));
      if (xb_req_ready[g]) begin
        plf_ref_request r;
        bit exact = exact_enabled[g] && last_xb_low[g] < cycle - 12 && last_rsp_low[g] < cycle - 60 &&
                    s.busy_possible() < unit.entries - 12 && unit.fence.last_death < cycle - 400;
        xb_waiting[g] = 0;
        forwards[g]++;
        r = s.forward(xb_req_hdr[g], exact, last_xb_low[g] < cycle - 12 ? cycle - 3 : -1);
        if (r != null) begin
          if (r.entry_held && (hold_all[g] || r.hold_response)) begin
            r.hold_response = 1;
            held[g].push_back(r);
          end else if (r.entry_held && responder_on[g]) begin
            schedule_response(g, r, cycle + rng.range(rsp_lat_min[g], rsp_lat_max[g]));
          end
        end
      end else begin
        xb_waiting[g] = 1;
        xb_waiting_hdr[g] = xb_req_hdr[g];
      end
    end else if (xb_waiting[g]) begin
      fail($sformatf("slice %0d: xb_req_valid fell before the crossbar took it", g));
      xb_waiting[g] = 0;
    end

    // Check and take the north answer
    if (pg_rsp_valid[g]) begin
      if (pg_waiting[g] && pg_rsp_hdr[g] !== pg_waiting_hdr[g])
        fail($sformatf("slice %0d: pg_rsp_hdr changed while waiting for ready", g));
      if (pg_rsp_ready[g]) begin
        answer_t a;
        pg_waiting[g] = 0;
        a.at = cycle;
        a.hdr = pg_rsp_hdr[g];
        answers[g].push_back(a);
        if (answers[g].size() > 4000)
          void'(answers[g].pop_front());
        s.answer(pg_rsp_hdr[g]);
      end else begin
        pg_waiting[g] = 1;
        pg_waiting_hdr[g] = pg_rsp_hdr[g];
      end
    end else if (pg_waiting[g]) begin
      fail($sformatf("slice %0d: pg_rsp_valid fell before the port group took it", g));
      pg_waiting[g] = 0;
    end

    // Take the response from the crossbar
    if (xb_rsp_valid[g] && xb_rsp_ready[g]) begin
      s.response(xb_rsp_hdr[g]);
      rsp_busy[g] = 0;
    end
  endfunction

  // Pruner side of one port
  function automatic void observe_port(int port);
    if (trace_on && lk_req_valid[port] && lk_req_ready[port] && lk_busy[port] && lk_current[port].open)
      $display("trace %0d: open %0d gen %0d group %0d port %0d", cycle, lk_current[port].reduction,
               lk_current[port].gen, lk_current[port].group, port);
    if (trace_on && red_arr_valid[port] && red_arr_ready[port] && arr_busy[port])
      $display("trace %0d: arrival %0d peer %0d gen %0d port %0d", cycle, arr_current[port].reduction,
               arr_current[port].peer, arr_current[port].gen, port);
    if (lk_req_valid[port] && lk_req_ready[port] && lk_busy[port]) begin
      unit.pruner.lookup_accept(port, lk_current[port].group, lk_current[port].open, lk_current[port].reduction,
                                lk_current[port].gen);
      if (lk_first_accept[port] < 0)
        lk_first_accept[port] = cycle;
      lk_busy[port] = 0;
    end
    if (lk_rsp_valid[port]) begin
      lk_served[port]++;
      if (lk_log_on) begin
        result_t result;
        result.at = cycle;
        result.mask = lk_rsp_mask[port];
        lk_results[port].push_back(result);
      end
      unit.pruner.lookup_result(port, lk_rsp_mask[port], lk_rsp_count[port]);
    end
    if (red_arr_valid[port] && red_arr_ready[port] && arr_busy[port]) begin
      if (arr_first_accept[port] < 0)
        arr_first_accept[port] = cycle;
      unit.pruner.arrival(arr_current[port].reduction, arr_current[port].peer, arr_current[port].gen);
      arr_busy[port] = 0;
    end
  endfunction

  function automatic void observe_close();
    close_t c;
    if (!red_cls_valid)
      return;
    c.at = cycle;
    c.reduction = int'(red_cls_reduction);
    if (trace_on)
      $display("trace %0d: close %0d status %0d gen %0d", cycle, red_cls_reduction, red_cls_status, red_cls_gen);
    c.aborted = red_cls_status;
    c.gen = red_cls_gen;
    close_log.push_back(c);
    if (close_log.size() > 2000)
      void'(close_log.pop_front());
    unit.pruner.close(c.reduction, c.aborted, c.gen);
    if (!unit.pruner.reduction[c.reduction].open) begin
      red_claimed[c.reduction] = 0;
      arr_scheduled[c.reduction] = 0;
    end
  endfunction

  // Liveness inputs as the monitor sees them
  function automatic void observe_liveness();
    logic [63:0] victims;
    for (int g = 0; g < 4; g++)
      if (hb_valid[g])
        unit.fence.heartbeat(int'(hb_peer[g]));
    victims = unit.fence.link_victims(link_up);
    if (victims != 0)
      for (int p = 0; p < PEERS; p++)
        if (victims[p]) begin
          if (trace_on && !unit.fence.dead[p])
            $display("trace %0d: link loss kills peer %0d", cycle, p);
          unit.kill(p, cycle, cycle + LINK_DELAY);
        end
    if (mgmt_irq === 1'b1 && irq_rise < 0)
      irq_rise = cycle;
    if (unit.irq_enable == 0 && cycle > irq_changed_at + 4 && mgmt_irq !== 1'b0)
      fail("mgmt_irq high with IRQ_ENABLE at 0");
  endfunction

  // AHB-Lite transfer that has finished its data phase
  function automatic void ahb_finish(int id, bit error);
    logic [15:0] a = xfer[id].addr[15:0];
    bit legal = unit.legal(xfer[id].addr, xfer[id].size);
    xfer[id].done = 1;
    xfer[id].error = error;
    xfer[id].rdata = ahb_hrdata;
    xfer[id].finish = cycle;
    if (!xfer[id].sel) begin
      if (error)
        fail("ERROR response to a transfer with ahb_hsel low");
    end else if (legal && error) begin
      fail($sformatf("ERROR response to a legal access at 0x%08h", xfer[id].addr));
    end else if (!legal && !error) begin
      fail($sformatf("OKAY response to an illegal access at 0x%08h size %0d", xfer[id].addr, xfer[id].size));
    end else if (legal && xfer[id].write) begin
      unit.write_end(xfer[id].addr, xfer[id].wdata, cycle);
      if (a == REG_COMMAND)
        unit.command(xfer[id].wdata, cycle);
      if (a == REG_COMMAND && trace_on)
        $display("trace %0d: COMMAND 0x%03h", cycle, xfer[id].wdata);
      if (a == REG_IRQ_ENABLE)
        irq_changed_at = cycle;
      if (a == REG_QUIET)
        quiet_changed_at = cycle;
    end
    if (xfer[id].sel && legal && !error && a < 16'h4000 && xfer[id].waits != 1)
      fail($sformatf("access to 0x%04h took %0d wait states, the top takes one", a, xfer[id].waits));
    if (xfer[id].sel && legal && !error && xfer[id].waits < 1)
      fail($sformatf("access to 0x%04h took no wait state", a));
    if (xfer[id].sel && legal) begin
      if (a >= 16'h4000 && a < 16'h8000) begin
        ahb_slice_accesses++;
        ahb_slice_waits += xfer[id].waits;
      end else if (a >= 16'h8000) begin
        ahb_pruner_accesses++;
        ahb_pruner_waits += xfer[id].waits;
      end
    end
    if (!xfer[id].keep)
      xfer.delete(id);
  endfunction

  // Check the AHB-Lite bus at an edge, and return 1 when the next transfer must wait
  function automatic bit observe_ahb();
    bit hold = 0;
    if (ahb_data >= 0) begin
      if (ahb_hready) begin
        if (!xfer[ahb_data].sel && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("AHB slave not idle during a transfer to another slave");
        if (xfer[ahb_data].sel && ahb_hresp && !ahb_error_first)
          fail("ERROR response without its first cycle");
        if (xfer[ahb_data].sel && !ahb_hresp && ahb_error_first)
          fail("ERROR response not completed in its second cycle");
        ahb_finish(ahb_data, xfer[ahb_data].sel && ahb_hresp);
        ahb_error_first = 0;
        ahb_data = -1;
      end else begin
        xfer[ahb_data].waits++;
        if (ahb_hresp) begin
          if (ahb_error_first)
            fail("ERROR response longer than two cycles");
          ahb_error_first = 1;
          if (ahb_address >= 0) begin
            ahb_issue.push_front(ahb_address);
            ahb_address = -1;
          end
          hold = 1;
        end
      end
    end else if (cycle > reset_release + 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("AHB slave not ready and OKAY while idle");
    end
    if (ahb_address >= 0 && ahb_hready) begin
      ahb_data = ahb_address;
      ahb_address = -1;
      xfer[ahb_data].start = cycle;
      if (xfer[ahb_data].sel && xfer[ahb_data].write && unit.legal(xfer[ahb_data].addr, xfer[ahb_data].size))
        unit.write_start(xfer[ahb_data].addr, xfer[ahb_data].wdata, cycle);
    end
    return hold;
  endfunction

  // Inputs for the next cycle
  // Draw the same random numbers in every cycle, so that every build follows the same run
  function automatic void drive(bit ahb_hold);
    logic [63:0] bits = rng.next();
    for (int g = 0; g < 4; g++) begin
      logic [127:0] idle_request = {rng.next(), rng.next()};
      logic [95:0] idle_response = {rng.next(), rng.next()};
      bit request_gap = rng.chance(req_gap[g]);
      bit answer_ready = rng.chance(rsp_ready_pct[g]);
      bit forward_ready = rng.chance(xb_ready_pct[g]);
      bit lookup_gap = rng.chance(lk_gap[g]);
      bit arrival_gap = rng.chance(arr_gap[g]);
      if (req_current[g] == null && req_queue[g].size() != 0 && !request_gap)
        req_current[g] = req_queue[g].pop_front();
      pg_req_valid[g] <= req_current[g] != null;
      if (req_current[g] != null)
        pg_req_hdr[g] <= req_current[g].hdr;
      else
        pg_req_hdr[g] <= idle_request;
      pg_rsp_ready[g] <= !rsp_hold[g] && answer_ready;
      xb_req_ready[g] <= forward_ready;

      // Pick the next response from the crossbar
      if (!rsp_busy[g]) begin
        if (rsp_direct[g].size() != 0) begin
          rsp_current[g] = rsp_direct[g].pop_front();
          rsp_busy[g] = 1;
        end else begin
          foreach (rsp_sched[g][i])
            if (rsp_sched[g][i].due <= cycle) begin
              rsp_current[g] = rsp_sched[g][i].hdr;
              rsp_sched[g].delete(i);
              rsp_busy[g] = 1;
              break;
            end
        end
      end
      xb_rsp_valid[g] <= rsp_busy[g];
      xb_rsp_hdr[g] <= rsp_busy[g] ? rsp_current[g] : idle_response;

      // Lookups and arrivals
      if (!lk_busy[g] && lk_queue[g].size() != 0 && !lookup_gap) begin
        lk_current[g] = lk_queue[g].pop_front();
        lk_busy[g] = 1;
      end
      lk_req_valid[g] <= lk_busy[g];
      lk_req_group[g] <= lk_busy[g] ? 10'(lk_current[g].group) : bits[9:0];
      lk_req_open[g] <= lk_busy[g] ? lk_current[g].open : 1'b0;
      lk_req_reduction[g] <= lk_busy[g] ? 6'(lk_current[g].reduction) : bits[15:10];
      lk_req_gen[g] <= lk_busy[g] ? lk_current[g].gen : bits[17:16];
      if (!arr_busy[g] && arr_queue[g].size() != 0 && !arrival_gap) begin
        arr_current[g] = arr_queue[g].pop_front();
        arr_busy[g] = 1;
      end
      red_arr_valid[g] <= arr_busy[g];
      red_arr_reduction[g] <= arr_busy[g] ? 6'(arr_current[g].reduction) : bits[23:18];
      red_arr_peer[g] <= arr_busy[g] ? 6'(arr_current[g].peer) : bits[29:24];
      red_arr_gen[g] <= arr_busy[g] ? arr_current[g].gen : bits[31:30];

      // Heartbeats
      if (hb_queue[g].size() != 0) begin
        hb_valid[g] <= 1'b1;
        hb_peer[g] <= 6'(hb_queue[g].pop_front());
      end else begin
        hb_valid[g] <= 1'b0;
        hb_peer[g] <= bits[37:32];
      end
    end

    // AHB-Lite address and data phases
    if (!rst_n) begin
      ahb_hold = 1;
    end
    if (ahb_address < 0 && ahb_issue.size() != 0 && !ahb_hold)
      ahb_address = ahb_issue.pop_front();
    if (ahb_address >= 0) begin
      ahb_hsel <= xfer[ahb_address].sel;
      ahb_haddr <= xfer[ahb_address].addr;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= xfer[ahb_address].write;
      ahb_hsize <= xfer[ahb_address].size;
    end else begin
      ahb_hsel <= ahb_idle_sel && rst_n;
      ahb_haddr <= {bits[63:42], 10'b0};
      ahb_htrans <= 2'b00;
      ahb_hwrite <= bits[41];
      ahb_hsize <= 3'd2;
    end
    ahb_hburst <= 3'b000;
    ahb_hprot <= 4'b0011;
    ahb_hwdata <= bits[63:32];
    ahb_other <= 1'b0;
    if (ahb_data >= 0) begin
      if (xfer[ahb_data].write)
        ahb_hwdata <= xfer[ahb_data].wdata;
      ahb_other <= !xfer[ahb_data].sel;
    end
  endfunction

  // One fabric clock edge
  always @(posedge clk) begin
    bit ahb_hold;
    cycle = cycle + 1;
    now = cycle;
    observe_reset();
    ahb_hold = !armed || in_reset;
    if (fabric_open) begin
      for (int g = 0; g < 4; g++)
        observe_group(g);
      for (int port = 0; port < 4; port++)
        observe_port(port);
      unit.pruner.arrivals_taken($countones(red_arr_valid & red_arr_ready));
      observe_close();
      observe_liveness();
      observe_holdoff();
      if (cycle % 16 == 0)
        unit.pruner.check_deadlines();
    end
    if (fabric_open)
      ahb_hold = observe_ahb();
    drive(ahb_hold);
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (errors > error_limit)
      finish_run();
  end

  // Reference clock edges stamp the ticks the fabric will see
  always @(posedge ref_clk) begin
    logic [63:0] expired;
    if (!ref_rst_n) begin
      ref_edges = 0;
    end else begin
      ref_edges++;
      if (ref_edges >= 100 && ref_edges % 100 == 2) begin
        tick_stamps.push_back(cycle);
        if (tick_stamps.size() > 200)
          void'(tick_stamps.pop_front());
        if (fabric_open) begin
          expired = unit.fence.tick(cycle);
          for (int p = 0; p < PEERS; p++)
            if (expired[p])
              unit.kill(p, cycle - TICK_SLACK, cycle + TICK_SLACK + LINK_DELAY);
        end
      end
    end
  end

  // Keep the automatic traffic queues filled
  always @(negedge clk) begin
    for (int g = 0; g < 4; g++) begin
      while (req_auto[g] && req_queue[g].size() < 3)
        req_queue[g].push_back(auto_request(g));
      while (lk_auto[g] && lk_queue[g].size() < 2)
        lk_queue[g].push_back(auto_lookup(g));
      if (hb_auto && hb_queue[g].size() == 0)
        hb_queue[g].push_back((int'(cycle) * 4 + g) % hb_auto_peers);
    end
    if (red_auto)
      schedule_arrivals();
  end

  // AHB-Lite transfers for the tests
  function automatic int ahb_post(logic [31:0] addr, logic write, logic [31:0] data, logic [2:0] size = 3'd2,
                                  logic sel = 1'b1, logic keep = 1'b1);
    xfer_t x;
    int id = xfer_count;
    xfer_count++;
    x.addr = addr;
    x.write = write;
    x.size = size;
    x.wdata = data;
    x.sel = sel;
    x.keep = keep;
    x.done = 0;
    x.error = 0;
    x.rdata = 0;
    x.start = -1;
    x.finish = -1;
    x.waits = 0;
    xfer[id] = x;
    ahb_issue.push_back(id);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    while (!xfer[id].done)
      @(negedge clk);
  endtask

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data);
    int id = ahb_post(addr, 1'b1, data);
    ahb_wait(id);
    xfer.delete(id);
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] data);
    int id = ahb_post(addr, 1'b0, 0);
    ahb_wait(id);
    data = xfer[id].rdata;
    xfer.delete(id);
  endtask

  task automatic ahb_expect(logic [31:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (((data ^ value) & mask) != 0)
      fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr[15:0], data, value,
                     mask));
  endtask

  // Read a register and compare it with the model
  task automatic ahb_check(logic [31:0] addr);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    ahb_read(addr, data);
    unit.expect_read(addr, value, mask);
    if (((data ^ value) & mask) != 0)
      fail($sformatf("register 0x%04h reads 0x%08h, model 0x%08h (mask 0x%08h)", addr[15:0], data, value, mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  task automatic wait_forwarded(plf_ref_request r, int limit = 2000);
    longint start = cycle;
    while (!r.forwarded && cycle < start + limit)
      @(negedge clk);
    if (!r.forwarded)
      fail($sformatf("%s: not forwarded after %0d cycles (accepted %0d, answered %0d with status %0d)",
                     unit.slice[r.slice].name(r), limit, r.accepted, r.answered, r.answer_status));
  endtask

  task automatic wait_ahb_idle();
    while (ahb_issue.size() != 0 || ahb_address >= 0 || ahb_data >= 0)
      @(negedge clk);
  endtask

  // Wait for every outcome, then settle the model
  task automatic wait_quiet(int limit = 6000);
    longint start = cycle;
    while (requests_waiting() != 0 || !lookup_idle() || ahb_issue.size() != 0 || ahb_data >= 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d requests and %0d lookups waiting", limit,
                       requests_waiting(), unit.pruner.outstanding()));
        break;
      end
    end
    wait_cycles(40);
    for (int g = 0; g < 4; g++)
      void'(unit.slice[g].settle(1));
  endtask

  // Compare every register with the model, then the interrupt pin
  task automatic check_registers(string where);
    logic [15:0] addresses[$];
    note($sformatf("checking registers %s", where));
    addresses = '{REG_ID, REG_PARAMS, REG_TIMEOUT, REG_QUIET, REG_MONITOR_LO, REG_MONITOR_HI, REG_DEAD_LO,
                  REG_DEAD_HI, REG_CMD_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_HOLDOFF};
    for (int k = 0; k < 8; k++) begin
      addresses.push_back(REG_EPOCH + 16'(4 * k));
      addresses.push_back(REG_HOME + 16'(4 * k));
    end
    for (int g = 0; g < 4; g++) begin
      addresses.push_back(slice_register(g, SL_STATUS));
      addresses.push_back(slice_register(g, SL_STALE));
      addresses.push_back(slice_register(g, SL_DROP));
      addresses.push_back(slice_register(g, SL_SINGLE));
      addresses.push_back(slice_register(g, SL_DOUBLE));
      addresses.push_back(slice_register(g, SL_POISON));
      addresses.push_back(slice_register(g, SL_IN_USE));
      addresses.push_back(slice_register(g, SL_INJECT));
    end
    addresses.push_back(PRUNER_BASE + PR_STATUS);
    addresses.push_back(PRUNER_BASE + PR_DROP);
    addresses.push_back(PRUNER_BASE + PR_OPEN_LO);
    addresses.push_back(PRUNER_BASE + PR_OPEN_HI);
    addresses.push_back(PRUNER_BASE + PR_SWEEP);
    foreach (addresses[i])
      ahb_check({16'h0, addresses[i]});
    wait_cycles(4);
    if (mgmt_irq !== |(unit.irq_status() & unit.irq_enable))
      fail($sformatf("mgmt_irq is %b, IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", mgmt_irq, unit.irq_status(),
                     unit.irq_enable));
  endtask

  // Power up, with an access waiting for the end of the fabric reset
  task automatic bring_up(int quiet);
    logic [31:0] data;
    int id;
    for (int g = 0; g < 4; g++) begin
      req_gap[g] = 0;
      rsp_ready_pct[g] = 100;
      xb_ready_pct[g] = 100;
      responder_on[g] = 1;
      rsp_lat_min[g] = 6;
      rsp_lat_max[g] = 40;
      lk_gap[g] = 0;
      arr_gap[g] = 0;
      next_tag[g] = 12'(g * 1000);
      lk_first_accept[g] = -1;
      arr_first_accept[g] = -1;
    end
    clocks_on = 1;
    wait_cycles(12);
    ref_rst_n = 1'b1;
    wait_cycles(8);
    id = ahb_post({16'h0, REG_ID}, 1'b0, 0);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ahb_wait(id);
    note($sformatf("first access after reset finished %0d cycles after the reset pin rose",
                   xfer[id].finish - reset_release));
    check(xfer[id].rdata == ID_VALUE, $sformatf("ID reads 0x%08h", xfer[id].rdata));
    power_up = 0;
    ahb_read({16'h0, REG_PARAMS}, data);
    if (data[7:0] < 8'd96 || data[7:0] > 8'd128 || data[31:8] != 24'h000440)
      fail($sformatf("PARAMS reads 0x%08h", data));
    unit.set_entries(data[7:0] < 8'd96 || data[7:0] > 8'd128 ? 128 : int'(data[7:0]));
    note($sformatf("%0d entries per slice", unit.entries));
    if (quiet >= 0)
      ahb_write({16'h0, REG_QUIET}, quiet);
  endtask

  // Program region maps and groups
  task automatic program_maps(int first, int last, int groups);
    note($sformatf("programming regions %0d to %0d and %0d groups", first, last, groups));
    for (int g = 0; g < 4; g++)
      for (int r = first; r <= last; r++)
        void'(ahb_post({16'h0, region_address(g, r)}, 1'b1, standard_region(g, r), 3'd2, 1'b1, 1'b0));
    for (int k = 0; k < groups; k++)
      program_group(k, standard_group(k));
    if (groups > 0)
      program_group(127, standard_group(127));
    wait_ahb_idle();
  endtask

  function automatic void program_group(int k, logic [63:0] mask);
    void'(ahb_post({16'h0, group_address(k, 0)}, 1'b1, mask[31:0], 3'd2, 1'b1, 1'b0));
    void'(ahb_post({16'h0, group_address(k, 1)}, 1'b1, mask[63:32], 3'd2, 1'b1, 1'b0));
  endfunction

  task automatic wait_holdoff();
    longint start = cycle;
    while (unit.holdoff) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail("hold-off did not end");
        break;
      end
    end
  endtask

  // Fence or revive by COMMAND
  task automatic fence(int p);
    ahb_write({16'h0, REG_COMMAND}, 32'h100 | 32'(p));
  endtask

  task automatic revive(int p);
    ahb_write({16'h0, REG_COMMAND}, 32'h200 | 32'(p));
  endtask

  // Revive each given peer once its revive must pass
  task automatic revive_all(logic [63:0] peers);
    for (int p = 0; p < PEERS; p++)
      if (peers[p] && unit.fence.dead[p]) begin
        longint start = cycle;
        while (unit.revive_outcome(p, cycle + REVIVE_DELAY) != 1) begin
          wait_cycles(16);
          if (cycle - start > 6000) begin
            fail($sformatf("peer %0d cannot be revived", p));
            break;
          end
        end
        while (cycle <= unit.revive_settled + 4)
          @(negedge clk);
        revive(p);
      end
    while (cycle <= unit.revive_settled + 4)
      @(negedge clk);
  endtask

  function automatic logic [63:0] dead_now();
    return unit.dead_vector();
  endfunction

  function automatic void clear_logs();
    for (int g = 0; g < 4; g++) begin
      sent_log[g].delete();
      answers[g].delete();
      lk_results[g].delete();
    end
    close_log.delete();
  endfunction

  // Next tick stamp expected after the given cycle
  function automatic longint next_tick(longint after);
    longint last = tick_stamps.size() != 0 ? tick_stamps[$] : cycle;
    longint period = longint'(1000.0 / period_ns);
    while (last <= after)
      last += period;
    return last;
  endfunction

  // Wait to a cycle at least margin away from every tick
  task automatic wait_clear_of_ticks(int margin);
    longint tick = next_tick(cycle);
    longint period = longint'(1000.0 / period_ns);
    if (tick - cycle < margin)
      wait_until(tick + margin);
    else if (period - (tick - cycle) < margin)
      wait_until(tick - period + margin);
  endtask

  // Pulse the fabric reset mid-cycle with the given number of cycles low
  task automatic pulse_fabric_reset(int low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  // Analyse the loads sent to one peer around its fence
  function automatic void check_fence_order(int g, int p, output longint first_fenced);
    longint last_forwarded = -1;
    first_fenced = -1;
    foreach (sent_log[g][i]) begin
      plf_ref_request r = sent_log[g][i];
      if (r.region != 8'(p) || r.op == OP_STORE)
        continue;
      if (r.forwarded && r.accepted > last_forwarded)
        last_forwarded = r.accepted;
      if (r.answered && r.answer_status == STATUS_FENCED && (first_fenced < 0 || r.accepted < first_fenced))
        first_fenced = r.accepted;
    end
    if (first_fenced >= 0 && last_forwarded > first_fenced)
      fail($sformatf("slice %0d: request to peer %0d accepted at %0d forwarded after one accepted at %0d was fenced",
                     g, p, last_forwarded, first_fenced));
  endfunction

  // Sustained workload that measures the request and lookup rates
  task automatic run_workload();
    int window = 4000;
    int unsigned accepted_start = 0;
    int unsigned accepted_end = 0;
    int unsigned served_start = 0;
    int unsigned served_end = 0;
    real request_rate;
    real lookup_rate;
    longint start;
    bring_up(0);
    program_maps(0, 79, 64);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'hFFFF_FFFF);
    ahb_write({16'h0, REG_MONITOR_HI}, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++)
      ahb_write({16'h0, REG_HOME + 16'(4 * k)}, rng.next());
    hb_auto = 1;
    wait_holdoff();

    // Offer a request to every slice and a lookup to every port in every cycle
    note("starting sustained traffic");
    for (int g = 0; g < 4; g++) begin
      exact_enabled[g] = 1;
      req_auto[g] = 1;
      lk_auto[g] = 1;
    end
    red_auto = 1;
    wait_cycles(600);
    unit.pruner.exact_latency = 1;

    // Measure over a steady window
    for (int g = 0; g < 4; g++) begin
      accepted_start += accepted[g];
      served_start += lk_served[g];
    end
    start = cycle;
    for (int i = 0; i < window / 200; i++) begin
      void'(ahb_post({16'h0, slice_register(i % 4, SL_IN_USE)}, 1'b0, 0, 3'd2, 1'b1, 1'b0));
      void'(ahb_post({16'h0, REG_TICKS}, 1'b0, 0, 3'd2, 1'b1, 1'b0));
      wait_cycles(200);
    end
    for (int g = 0; g < 4; g++) begin
      accepted_end += accepted[g];
      served_end += lk_served[g];
    end
    request_rate = real'(accepted_end - accepted_start) / real'(cycle - start);
    lookup_rate = real'(served_end - served_start) / real'(cycle - start);
    note($sformatf("window of %0d cycles: %0d requests, %0d lookups", cycle - start, accepted_end - accepted_start,
                   served_end - served_start));

    // Drain and compare the registers
    unit.pruner.exact_latency = 0;
    for (int g = 0; g < 4; g++) begin
      req_auto[g] = 0;
      lk_auto[g] = 0;
    end
    red_auto = 0;
    wait_quiet();
    hb_auto = 0;
    check_registers("after the workload");
    $display("FIGURE request_rate %0.2f", request_rate);
    $display("FIGURE lookup_rate %0.2f", lookup_rate);
    check(request_rate >= 4.0, $sformatf("request rate %0.2f below 4.0", request_rate));
    check(lookup_rate >= 4.0, $sformatf("lookup rate %0.2f below 4.0", lookup_rate));
  endtask

  // Fences landing at every phase of the request and response paths
  task automatic run_fence_races();
    longint first[4];
    logic [63:0] fenced = 0;
    bring_up(0);
    program_maps(0, 63, 1);
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h1);
    wait_holdoff();
    for (int g = 0; g < 4; g++) begin
      rsp_lat_min[g] = 20;
      rsp_lat_max[g] = 60;
    end

    // Loads to one peer in every cycle with the fence at eight phases
    for (int phase = 0; phase < 8; phase++) begin
      int p = 8 + phase;
      note($sformatf("fence of peer %0d during back-to-back loads, phase %0d", p, phase));
      clear_logs();
      wait_cycles(4);
      irq_rise = -1;
      for (int g = 0; g < 4; g++)
        send_many(g, OP_LOAD, p, 48);
      for (int i = 0; i < 60; i++) begin
        lookup_t l;
        l.group = 127;
        l.open = 0;
        l.reduction = 0;
        l.gen = 0;
        lk_queue[0].push_back(l);
      end
      wait_cycles(16 + phase);
      fence(p);
      fenced[p] = 1;
      wait_quiet();
      for (int g = 0; g < 4; g++)
        check_fence_order(g, p, first[g]);
      for (int g = 1; g < 4; g++)
        check(first[g] == first[0], $sformatf("slice %0d fenced from cycle %0d, slice 0 from %0d", g, first[g],
                                              first[0]));
      check(first[0] >= 0, "no load was fenced");
      note($sformatf("first fenced load accepted %0d cycles after mgmt_irq rose", first[0] - irq_rise));
      check(first[0] - irq_rise <= 4 && first[0] - irq_rise >= -4,
            $sformatf("first fenced load %0d cycles from the death interrupt", first[0] - irq_rise));
      ahb_write({16'h0, REG_IRQ_STATUS}, 32'h1);
    end
    check_registers("after the request races");

    // Responses for one peer in every cycle with the fence at ten phases
    for (int phase = 0; phase < 10; phase++) begin
      int q = 20 + phase;
      int g = phase % 4;
      longint start;
      note($sformatf("fence of peer %0d during back-to-back responses, phase %0d", q, phase));
      clear_logs();
      hold_all[g] = 1;
      send_many(g, OP_LOAD, q, 24);
      start = cycle;
      while (held[g].size() < 24 && cycle < start + 400)
        @(negedge clk);
      hold_all[g] = 0;
      respond_held(g, 12, 1);
      rsp_direct[g].push_back(response_for(sent_log[g][0]));
      wait_cycles(2 + 2 * phase);
      fence(q);
      fenced[q] = 1;
      wait_quiet();
    end
    check_registers("after the response races");

    // Revive every fenced peer and use the new epochs
    note("reviving the fenced peers");
    revive_all(fenced);
    wait_cycles(20);
    for (int g = 0; g < 4; g++)
      for (int p = 8; p < 30; p++)
        void'(send(g, OP_LOAD, p));
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      plf_ref_request r;
      hold_all[g] = 1;
      r = send(g, OP_LOAD, 9);
      wait_forwarded(r);
      hold_all[g] = 0;
      rsp_direct[g].push_back(response_raw(r.index, 9, r.epoch - 4'd1));
      respond_held(g, 4, 1);
    end
    wait_quiet();
    check_registers("after the revives");

    // Requests held in ALLOC by a full table across fences of their peers
    note("requests waiting for an entry across fences and revives of their peers");
    begin
      plf_ref_request waiting[4];
      longint start = cycle;
      for (int g = 0; g < 4; g++) begin
        hold_all[g] = 1;
        send_many(g, OP_LOAD, 50 + g, unit.entries);
      end
      while (cycle < start + 3000 && (held[0].size() < unit.entries || held[1].size() < unit.entries ||
                                      held[2].size() < unit.entries || held[3].size() < unit.entries))
        @(negedge clk);
      waiting[0] = send(0, OP_LOAD, 9);
      waiting[1] = send(1, OP_ATOMIC, 9);
      void'(send(1, OP_STORE, 9));
      waiting[2] = send(2, OP_LOAD, 52);
      waiting[3] = send(3, OP_LOAD, 54);
      wait_cycles(30);
      fence(9);
      fence(52);
      fence(54);
      revive_all((64'h1 << 9) | (64'h1 << 54));
      fence(53);
      wait_cycles(20);
      fence(54);
      wait_cycles(30);
      for (int g = 0; g < 4; g++) begin
        hold_all[g] = 0;
        if (g < 2)
          respond_held(g, 4, 1);
        else
          foreach (held[g][i])
            held[g][i].hold_response = 0;
        held[g].delete();
      end
      wait_quiet();
      foreach (waiting[g])
        check(!waiting[g].forwarded && waiting[g].answered,
              $sformatf("slice %0d: request that waited across a fence was forwarded", g));
    end
    check_registers("after the load held in ALLOC");

    // Fence every live peer once, revive them all and use every new epoch
    note("every peer fenced and revived");
    begin
      logic [63:0] live = ~dead_now();
      for (int p = 0; p < PEERS; p++)
        if (live[p])
          void'(ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h100 | 32'(p), 3'd2, 1'b1, 1'b0));
      wait_ahb_idle();
      wait_cycles(100);
      check_registers("with every peer dead");
      revive_all('1);
      for (int p = 0; p < PEERS; p++)
        void'(send(p % 4, OP_LOAD, p));
      wait_quiet();
      check_registers("after every peer was revived");
    end
    simultaneous_deaths();
  endtask

  // Kill pairs of peers in one cycle by the loss of a shared home port, each with a load that waits for its retire
  // error. Each pair lies above or below the round-robin position that the pair before leaves.
  task automatic simultaneous_deaths();
    int pairs[$] = '{0, 10, 54, 55, 1, 26, 33, 35, 4, 8, 60, 63, 28, 29, 15, 16, 31, 32, 47, 49, 17, 23};
    logic [63:0] monitored = 0;
    logic [31:0] home[8];
    for (int k = 0; k < 8; k++)
      home[k] = 0;
    for (int i = 0; i < pairs.size(); i++) begin
      int port = 1 + i / 2;
      home[pairs[i] / 8][4 * (pairs[i] % 8) +: 4] = 4'(port);
      monitored[pairs[i]] = 1;
    end
    for (int k = 0; k < 8; k++)
      ahb_write({16'h0, REG_HOME + 16'(4 * k)}, home[k]);
    ahb_write({16'h0, REG_MONITOR_LO}, monitored[31:0]);
    ahb_write({16'h0, REG_MONITOR_HI}, monitored[63:32]);
    for (int i = 0; i < pairs.size(); i += 2) begin
      plf_ref_request loads[2];
      int port = 1 + i / 2;
      note($sformatf("peers %0d and %0d die together by the loss of port %0d", pairs[i], pairs[i + 1], port));
      for (int j = 0; j < 2; j++) begin
        int g = pairs[i + j] % 4;
        hold_all[g] = 1;
        loads[j] = send(g, OP_LOAD, pairs[i + j]);
        wait_forwarded(loads[j]);
        hold_all[g] = 0;
        foreach (held[g][k])
          held[g][k].hold_response = 0;
        held[g].delete();
      end
      link_up[port] = 1'b0;
      wait_cycles(60);
      link_up[port] = 1'b1;
      wait_quiet();
      for (int j = 0; j < 2; j++)
        check(loads[j].answered && loads[j].answer_status == STATUS_RETIRED,
              $sformatf("load to peer %0d not retired after its death together with peer %0d", pairs[i + j],
                        pairs[i + 1 - j]));
    end
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h0);
    ahb_write({16'h0, REG_MONITOR_HI}, 32'h0);
    check_registers("after deaths pending together");
  endtask

  // Full-table drain and retire priority
  task automatic run_drain();
    longint start;
    bring_up(0);
    program_maps(16, 23, 0);
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h1);
    wait_holdoff();

    // Fill every table, with more loads stalled behind it
    note("filling every table");
    clear_logs();
    for (int g = 0; g < 4; g++) begin
      hold_all[g] = 1;
      send_many(g, OP_LOAD, 20, unit.entries);
      send_many(g, OP_LOAD, 21, 16);
    end
    start = cycle;
    while (cycle < start + 3000 && (held[0].size() < unit.entries || held[1].size() < unit.entries ||
                                    held[2].size() < unit.entries || held[3].size() < unit.entries))
      @(negedge clk);
    wait_cycles(60);
    for (int g = 0; g < 4; g++) begin
      check(held[g].size() == unit.entries, $sformatf("slice %0d forwarded %0d loads with %0d entries", g,
                                                      held[g].size(), unit.entries));
      check(last_req_ready[g] < cycle - 40, $sformatf("slice %0d: pg_req_ready high with a full table", g));
      ahb_check({16'h0, slice_register(g, SL_IN_USE)});
    end

    // Fence the peer of every entry and time the drain
    irq_rise = -1;
    for (int g = 0; g < 4; g++)
      answers[g].delete();
    fence(20);
    start = cycle;
    while (cycle < start + 2 * unit.entries + 200) begin
      int done = 0;
      for (int g = 0; g < 4; g++)
        foreach (sent_log[g][i])
          if (sent_log[g][i].region == 20 && sent_log[g][i].answered)
            done++;
      if (done == 4 * unit.entries)
        break;
      @(negedge clk);
    end
    for (int g = 0; g < 4; g++) begin
      longint first_retire = -1;
      longint last_retire = -1;
      int retired = 0;
      foreach (answers[g][i])
        if (answers[g][i].hdr[3:0] == STATUS_RETIRED) begin
          if (first_retire < 0)
            first_retire = answers[g][i].at;
          last_retire = answers[g][i].at;
          retired++;
        end
      note($sformatf("slice %0d retired %0d entries from %0d to %0d cycles after mgmt_irq rose", g, retired,
                     first_retire - irq_rise, last_retire - irq_rise));
      check(retired == unit.entries, $sformatf("slice %0d retired %0d entries", g, retired));
      check(last_retire - first_retire <= retired, $sformatf("slice %0d: retire errors not back to back", g));
      check(last_retire - irq_rise <= unit.entries + 24,
            $sformatf("slice %0d: drain ended %0d cycles after the decision", g, last_retire - irq_rise));
    end
    for (int g = 0; g < 4; g++) begin
      hold_all[g] = 0;
      respond_held(g, 4, 1);
    end
    wait_quiet();
    check_registers("after the drain");

    // Retire held back by the port group keeps the entries and refuses the revive
    note("retire held back by pg_rsp_ready");
    ahb_write({16'h0, REG_IRQ_STATUS}, 32'h1);
    for (int g = 0; g < 4; g++) begin
      rsp_hold[g] = 1;
      hold_all[g] = 1;
      send_many(g, OP_LOAD, 22, unit.entries);
    end
    start = cycle;
    while (cycle < start + 3000 && (held[0].size() < unit.entries || held[1].size() < unit.entries ||
                                    held[2].size() < unit.entries || held[3].size() < unit.entries))
      @(negedge clk);
    fence(22);
    wait_cycles(100);

    // Allow entries whose retire answers wait in the output queue to be free already
    for (int g = 0; g < 4; g++) begin
      logic [31:0] in_use;
      int doomed = unit.entries;
      ahb_read({16'h0, slice_register(g, SL_IN_USE)}, in_use);
      note($sformatf("IN_USE of slice %0d reads 0x%04h with %0d entries doomed", g, in_use[15:0], doomed));
      check(in_use[7:0] == in_use[15:8] && in_use[7:0] <= 8'(doomed) && in_use[7:0] >= 8'(doomed - 8),
            $sformatf("slice %0d: IN_USE reads 0x%04h with %0d doomed entries behind a stalled port", g,
                      in_use[15:0], doomed));
    end
    wait_until(next_tick(cycle) + 3 * TICK_SLACK);
    wait_clear_of_ticks(3 * TICK_SLACK);
    revive(22);
    wait_cycles(REVIVE_DELAY + 4);
    ahb_check({16'h0, REG_CMD_STATUS});
    ahb_check({16'h0, REG_DEAD_LO});

    // Let one retire error out of every slice at a time, and read the counts while they stand still. Every held
    // entry is doomed, so the valid and doomed counts must agree at each step.
    begin
      int previous[4];
      for (int g = 0; g < 4; g++) begin
        logic [31:0] in_use;
        ahb_read({16'h0, slice_register(g, SL_IN_USE)}, in_use);
        previous[g] = int'(in_use[7:0]);
      end
      note("retire errors taken one at a time while IN_USE is read");
      for (int step = 0; step < unit.entries + 12; step++) begin
        for (int g = 0; g < 4; g++)
          rsp_hold[g] = 0;
        wait_cycles(1);
        for (int g = 0; g < 4; g++)
          rsp_hold[g] = 1;
        wait_cycles(8);
        for (int g = 0; g < 4; g++) begin
          logic [31:0] in_use;
          ahb_read({16'h0, slice_register(g, SL_IN_USE)}, in_use);
          check(in_use[7:0] == in_use[15:8] && int'(in_use[7:0]) <= previous[g] &&
                previous[g] - int'(in_use[7:0]) <= 1,
                $sformatf("slice %0d: IN_USE reads 0x%04h after %0d valid entries, one retire error taken", g,
                          in_use[15:0], previous[g]));
          previous[g] = int'(in_use[7:0]);
        end
      end
      for (int g = 0; g < 4; g++) begin
        check(previous[g] == 0, $sformatf("slice %0d: %0d entries left after every retire error", g, previous[g]));
        rsp_hold[g] = 0;
      end
    end
    for (int g = 0; g < 4; g++) begin
      foreach (held[g][i])
        held[g][i].hold_response = 0;
      held[g].delete();
      hold_all[g] = 0;
    end
    wait_quiet();
    revive_all(64'h1 << 22);
    wait_cycles(20);
    check_registers("after the held retire");
  endtask

  // Latency, back-pressure, stale responses, full table and drops
  task automatic run_responses();
    longint start;
    bring_up(0);
    program_maps(0, 79, 0);
    wait_holdoff();

    note("mixed traffic with the latency held to 5 cycles");
    for (int g = 0; g < 4; g++) begin
      exact_enabled[g] = 1;
      req_auto[g] = 1;
    end
    wait_cycles(1500);
    for (int g = 0; g < 4; g++)
      req_auto[g] = 0;
    wait_quiet();

    note("back-pressure on both sides");
    for (int g = 0; g < 4; g++) begin
      exact_enabled[g] = 0;
      xb_ready_pct[g] = 55;
      rsp_ready_pct[g] = 60;
      req_gap[g] = 30;
      req_auto[g] = 1;
    end
    wait_cycles(2000);
    for (int g = 0; g < 4; g++)
      req_auto[g] = 0;
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      xb_ready_pct[g] = 100;
      rsp_ready_pct[g] = 100;
      req_gap[g] = 0;
    end
    check_registers("after back-pressure");

    // Stale responses around one good one
    note("stale and duplicate responses");
    for (int g = 0; g < 4; g++) begin
      plf_ref_request r;
      logic [95:0] good;
      int spare = 0;
      hold_all[g] = 1;
      r = send(g, OP_LOAD, 5);
      start = cycle;
      while (!r.forwarded && cycle < start + 100)
        @(negedge clk);
      hold_all[g] = 0;
      held[g].delete();
      r.hold_response = 0;
      while (spare < unit.entries && unit.slice[g].entry[spare] != null)
        spare++;
      rsp_direct[g].push_back(response_raw(r.index, 6, r.epoch));
      rsp_direct[g].push_back(response_raw(r.index, 5, r.epoch + 4'd1));
      rsp_direct[g].push_back(response_raw(spare, 5, r.epoch));
      if (unit.entries < 128)
        rsp_direct[g].push_back(response_raw(unit.entries, 5, r.epoch));
      good = response_for(r);
      good[3] = 1'b1;
      rsp_direct[g].push_back(good);
      rsp_direct[g].push_back(good);
    end
    wait_quiet();
    check_registers("after stale responses");

    // Fence the peer of responses that wait behind a stalled north port
    note("responses waiting for the north port when their peer is fenced");
    for (int g = 0; g < 4; g++) begin
      rsp_hold[g] = 1;
      hold_all[g] = 1;
      send_many(g, OP_LOAD, 6, 16);
    end
    start = cycle;
    while (cycle < start + 400 && (held[0].size() < 16 || held[1].size() < 16 || held[2].size() < 16 ||
                                   held[3].size() < 16))
      @(negedge clk);
    for (int g = 0; g < 4; g++) begin
      hold_all[g] = 0;
      respond_held(g, 2, 1);
    end
    wait_cycles(40);
    fence(6);
    wait_cycles(40);
    for (int g = 0; g < 4; g++)
      rsp_hold[g] = 0;
    wait_quiet();
    check_registers("after responses held behind the north port");

    // Table full: allocation waits and the request path stalls
    note("full table on slice 1");
    hold_all[1] = 1;
    send_many(1, OP_LOAD, 7, unit.entries + 10);
    start = cycle;
    while (held[1].size() < unit.entries && cycle < start + 2000)
      @(negedge clk);
    wait_cycles(50);
    check(held[1].size() == unit.entries, $sformatf("slice 1 forwarded %0d loads with %0d entries", held[1].size(),
                                                    unit.entries));
    check(last_req_ready[1] < cycle - 30, "slice 1: pg_req_ready high with a full table");
    ahb_check({16'h0, slice_register(1, SL_IN_USE)});
    hold_all[1] = 0;
    respond_held(1, 2, 1);
    wait_quiet();

    // Answer every entry of each table, then send each response again to the freed entry
    note("a second response for every entry");
    begin
      plf_ref_request loads[4][$];
      longint start = cycle;
      for (int g = 0; g < 4; g++) begin
        hold_all[g] = 1;
        for (int i = 0; i < unit.entries; i++)
          loads[g].push_back(send(g, i % 4 == 3 ? OP_ATOMIC : OP_LOAD, 8 + i % 8));
      end
      while (cycle < start + 2000 && (held[0].size() < unit.entries || held[1].size() < unit.entries ||
                                      held[2].size() < unit.entries || held[3].size() < unit.entries))
        @(negedge clk);
      for (int g = 0; g < 4; g++) begin
        hold_all[g] = 0;
        respond_held(g, 2, 1);
      end
      wait_quiet();
      for (int g = 0; g < 4; g++)
        foreach (loads[g][i])
          rsp_direct[g].push_back(response_for(loads[g][i]));
      wait_quiet();
    end
    check_registers("after a second response for every entry");

    // Refused requests, dropped stores and stores to a dead peer
    note("refused requests and dropped stores");
    fence(60);
    wait_cycles(40);
    for (int g = 0; g < 4; g++) begin
      send_many(g, OP_STORE, 60, 3);
      void'(send(g, OP_LOAD, 60));
      void'(send(g, OP_ATOMIC, 60));
      void'(send(g, OP_STORE, 73));
      void'(send(g, OP_STORE, 72));
      void'(send(g, OP_STORE, 200));
      void'(send(g, OP_LOAD, 73));
      void'(send(g, OP_ATOMIC, 72));
      void'(send(g, OP_ATOMIC, 74));
      void'(send(g, OP_LOAD, 75));
      void'(send(g, OP_LOAD, 76));
      void'(send(g, OP_LOAD, 79));
      void'(send(g, OP_ATOMIC, 79));
      void'(send(g, OP_STORE, 79));
      void'(send(g, OP_RESERVED, 5));
      void'(send(g, OP_LOAD, 64));
      void'(send(g, OP_STORE, 78));
      void'(send(g, OP_LOAD, 78));
      void'(send(g, OP_ATOMIC, 77));
      void'(send(g, OP_LOAD, 77));
    end
    wait_quiet();
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h3C);
    check_registers("after drops");

    // Counters clear on any write and STATUS bits on a write of one
    for (int g = 0; g < 4; g++) begin
      ahb_write({16'h0, slice_register(g, SL_STALE)}, 32'h0);
      ahb_write({16'h0, slice_register(g, SL_DROP)}, 32'h1234);
      ahb_write({16'h0, slice_register(g, SL_STATUS)}, 32'h1);
    end
    check_registers("after clearing the counters");
  endtask

  // POISON frees of entry numbers beyond the table must change nothing
  task automatic free_beyond_table(string where);
    note($sformatf("POISON frees of entries %0d to %0d %s", unit.entries, TABLE_MAX - 1, where));
    for (int g = 0; g < 4; g++) begin
      logic [31:0] in_use;
      logic [31:0] poison;
      ahb_read({16'h0, slice_register(g, SL_IN_USE)}, in_use);
      ahb_read({16'h0, slice_register(g, SL_POISON)}, poison);
      for (int i = unit.entries; i < TABLE_MAX; i++) begin
        ahb_write({16'h0, slice_register(g, SL_POISON)}, 32'h100 | 32'(i));
        ahb_expect({16'h0, slice_register(g, SL_IN_USE)}, in_use, 32'hFF,
                   $sformatf("slice %0d: IN_USE after a POISON free of entry %0d %s", g, i, where));
        ahb_expect({16'h0, slice_register(g, SL_POISON)}, poison, 32'hFF,
                   $sformatf("slice %0d: POISON after a POISON free of entry %0d %s", g, i, where));
      end
      ahb_check({16'h0, slice_register(g, SL_IN_USE)});
      ahb_check({16'h0, slice_register(g, SL_POISON)});
    end
  endtask

  // SEC-DED errors injected on the response path and on the retire path
  task automatic run_retire_ecc();
    bring_up(0);
    program_maps(24, 47, 0);
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h3C);
    wait_holdoff();
    free_beyond_table("with the table empty");
    for (int index = 0; index < 12; index++) begin
      int path = index < 5 || index > 9 ? 0 : 1;
      int kind = index < 10 ? index % 5 : 4;
      int g = index < 10 ? (kind + path) % 4 : index - 8;
      int p = 30 + index;
      int a = rng.below(64);
      int b = (a + 1 + rng.below(63)) % 64;
      logic [3:0] flags;
      logic [19:0] inject;
      plf_ref_request r;
      longint start;
      case (kind)
        0: flags = 4'b0001;
        1: flags = 4'b0100;
        2: flags = 4'b0011;
        3: flags = 4'b1100;
        default: flags = 4'b1111;
      endcase
      inject = {flags, 2'b0, 6'(b), 2'b0, 6'(a)};
      note($sformatf("ECC_INJECT 0x%05h on slice %0d, %s path", inject, g, path == 0 ? "response" : "retire"));
      ahb_write({16'h0, slice_register(g, SL_INJECT)}, {12'h0, inject});
      ahb_check({16'h0, slice_register(g, SL_INJECT)});
      hold_all[g] = 1;
      r = send(g, OP_LOAD, p);
      start = cycle;
      while (!r.forwarded && cycle < start + 100)
        @(negedge clk);
      hold_all[g] = 0;
      held[g].delete();
      r.hold_response = 0;
      ahb_check({16'h0, slice_register(g, SL_INJECT)});
      if (path == 0)
        rsp_direct[g].push_back(response_for(r));
      else
        fence(p);
      wait_cycles(80);
      if (kind == 4) begin
        hold_all[g] = 1;
        send_many(g, OP_LOAD, 46, 40);
        start = cycle;
        while (held[g].size() < 40 && cycle < start + 400)
          @(negedge clk);
        if (path == 1)
          unit.slice[g].retire_poisoned(r);
        ahb_check({16'h0, slice_register(g, SL_POISON)});
        ahb_check({16'h0, slice_register(g, SL_STATUS)});
        ahb_check({16'h0, slice_register(g, SL_IN_USE)});
        ahb_check({16'h0, REG_IRQ_STATUS});
        check(mgmt_irq === 1'b1, "mgmt_irq low with an entry poisoned");
        if (path == 1) begin
          wait_until(next_tick(cycle) + 3 * TICK_SLACK);
          wait_clear_of_ticks(3 * TICK_SLACK);
          revive(p);
          wait_cycles(REVIVE_DELAY + 4);
          ahb_check({16'h0, REG_CMD_STATUS});
          ahb_check({16'h0, REG_DEAD_HI});
        end
        ahb_write({16'h0, slice_register(g, SL_POISON)}, 32'h100 | 32'((r.index + 1) % 128));
        ahb_check({16'h0, slice_register(g, SL_IN_USE)});
        ahb_write({16'h0, slice_register(g, SL_POISON)}, 32'h100 | 32'(r.index));
        ahb_check({16'h0, slice_register(g, SL_POISON)});
        ahb_check({16'h0, slice_register(g, SL_IN_USE)});
        if (path == 1)
          revive_all(64'h1 << p);
        hold_all[g] = 0;
        respond_held(g, 4, 1);
      end
      wait_quiet();
      check_registers($sformatf("after ECC case %0d on the %s path", kind, path == 0 ? "response" : "retire"));
      ahb_write({16'h0, slice_register(g, SL_STATUS)}, 32'hF);
    end

    // Count one corrected read for a payload with a single error in each word
    note("single errors in both payload words of one entry");
    for (int g = 0; g < 4; g++) begin
      ahb_write({16'h0, slice_register(g, SL_SINGLE)}, 32'h0);
      ahb_write({16'h0, slice_register(g, SL_DOUBLE)}, 32'hFFFF);
      ahb_write({16'h0, slice_register(g, SL_INJECT)}, 32'h5_0000 | 32'(9 * g + 3));
      void'(send(g, OP_LOAD, 24 + g));
    end
    wait_quiet();
    for (int g = 0; g < 4; g++) begin
      ahb_check({16'h0, slice_register(g, SL_SINGLE)});
      ahb_check({16'h0, slice_register(g, SL_DOUBLE)});
      ahb_check({16'h0, slice_register(g, SL_STATUS)});
      ahb_write({16'h0, slice_register(g, SL_STATUS)}, 32'hF);
    end

    // Correct a single error at every bit position of each payload word, on the retire path
    for (int word = 0; word < 2; word++) begin
      note($sformatf("single errors at every bit position of payload word %0d", word));
      for (int g = 0; g < 4; g++)
        hold_all[g] = 1;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        plf_ref_request loads[4];
        logic [31:0] inject = word == 0 ? 32'h1_0000 | 32'(bit_index) : 32'h8_0000 | 32'(bit_index << 8);
        for (int g = 0; g < 4; g++)
          void'(ahb_post({16'h0, slice_register(g, SL_INJECT)}, 1'b1, inject, 3'd2, 1'b1, 1'b0));
        wait_ahb_idle();
        for (int g = 0; g < 4; g++)
          loads[g] = send(g, OP_LOAD, 44 + 3 * word);
        for (int g = 0; g < 4; g++)
          wait_forwarded(loads[g]);
      end
      fence(44 + 3 * word);
      for (int g = 0; g < 4; g++) begin
        foreach (held[g][i])
          held[g][i].hold_response = 0;
        held[g].delete();
        hold_all[g] = 0;
      end
      wait_quiet();
      check_registers($sformatf("after single errors at every bit position of word %0d", word));
    end

    // Poison every entry of each table, then free the poisoned entries from the lowest up
    note("poisoned entries across the table");
    for (int g = 0; g < 4; g++)
      hold_all[g] = 1;
    for (int i = 0; i < unit.entries; i++) begin
      plf_ref_request loads[4];
      logic [31:0] inject = 32'hF_0000 | 32'((i % 64) << 8) | 32'((i + 7) % 64);
      for (int g = 0; g < 4; g++)
        void'(ahb_post({16'h0, slice_register(g, SL_INJECT)}, 1'b1, inject, 3'd2, 1'b1, 1'b0));
      wait_ahb_idle();
      for (int g = 0; g < 4; g++)
        loads[g] = send(g, OP_LOAD, 45);
      for (int g = 0; g < 4; g++)
        wait_forwarded(loads[g]);
    end
    for (int g = 0; g < 4; g++) begin
      hold_all[g] = 0;
      respond_held(g, 4, 1);
    end
    wait_quiet();
    free_beyond_table("with every entry poisoned");
    for (int g = 0; g < 4; g++) begin
      int freed = 0;
      while (unit.slice[g].poisoned.size() != 0) begin
        int lowest = int'(unit.slice[g].poison_word() & 32'h7F);
        ahb_check({16'h0, slice_register(g, SL_POISON)});
        if (freed % 8 == 0)
          ahb_check({16'h0, slice_register(g, SL_IN_USE)});
        ahb_write({16'h0, slice_register(g, SL_POISON)}, 32'h100 | 32'(lowest));
        freed++;
      end
    end
    check_registers("after freeing every poisoned entry");
  endtask

  function automatic lookup_t make_lookup(int group, bit open = 0, int reduction = 0, logic [1:0] gen = 0);
    lookup_t l;
    l.group = group;
    l.open = open;
    l.reduction = reduction;
    l.gen = gen;
    return l;
  endfunction

  // Lookup order, bank conflicts, group writes and pruning
  task automatic run_pruner_lookups();
    int unsigned served_start[4];
    int unsigned served_end[4];
    int window;
    longint start;
    logic [63:0] fenced = 0;
    bring_up(0);
    program_maps(0, 0, 64);

    note("each port alternates a near and a far bank");
    for (int port = 0; port < 4; port++)
      for (int i = 0; i < 300; i++) begin
        int bank = i % 2 == 0 ? 2 * port : 7 - 2 * port;
        lk_queue[port].push_back(make_lookup(int'(rng.below(8)) * 8 + bank));
      end
    wait_quiet();

    for (int bank = 0; bank < 8; bank++) begin
      note($sformatf("all four ports on bank %0d", bank));
      for (int port = 0; port < 4; port++)
        for (int i = 0; i < 48; i++)
          lk_queue[port].push_back(make_lookup(int'(rng.below(8)) * 8 + bank));
      wait_cycles(40);
      foreach (served_start[port])
        served_start[port] = lk_served[port];
      start = cycle;
      wait_cycles(120);
      window = int'(cycle - start);
      foreach (served_end[port])
        served_end[port] = lk_served[port];
      for (int port = 0; port < 4; port++) begin
        int share = int'(served_end[port] - served_start[port]);
        check(share >= window / 4 - 3 && share <= window / 4 + 3,
              $sformatf("port %0d served %0d of %0d cycles on bank %0d", port, share, window, bank));
      end
      wait_quiet();
    end

    note("random banks with gaps and group writes");
    for (int port = 0; port < 4; port++) begin
      lk_gap[port] = 30;
      for (int i = 0; i < 300; i++)
        lk_queue[port].push_back(make_lookup(int'(rng.below(64))));
    end
    for (int i = 0; i < 8; i++) begin
      wait_cycles(40);
      program_group(int'(rng.below(64)), rng.next() | 64'h1);
    end
    wait_quiet();
    for (int port = 0; port < 4; port++)
      lk_gap[port] = 0;

    note("dead peers removed from the results");
    for (int port = 0; port < 4; port++)
      for (int i = 0; i < 200; i++)
        lk_queue[port].push_back(make_lookup(int'(rng.below(64))));
    for (int i = 0; i < 4; i++) begin
      int p = i == 0 ? 5 : i == 1 ? 17 : i == 2 ? 40 : 63;
      wait_cycles(30);
      fence(p);
      fenced[p] = 1;
    end
    wait_quiet();
    revive_all(fenced);
    for (int port = 0; port < 4; port++)
      for (int i = 0; i < 100; i++)
        lk_queue[port].push_back(make_lookup(int'(rng.below(64))));
    wait_quiet();

    note("unprogrammed groups and the staging register");
    for (int port = 0; port < 4; port++)
      for (int i = 0; i < 50; i++)
        lk_queue[port].push_back(make_lookup(128 + int'(rng.below(896))));
    ahb_write({16'h0, group_address(300, 0)}, 32'hA5A5_0F0F);
    ahb_write({16'h0, group_address(301, 1)}, 32'h1234_5678);
    for (int k = 300; k < 302; k++)
      for (int half = 0; half < 2; half++)
        ahb_check({16'h0, group_address(k, half)});
    for (int k = 0; k < 16; k++)
      for (int half = 0; half < 2; half++)
        ahb_check({16'h0, group_address(k * 61 % 128, half)});
    lk_queue[0].push_back(make_lookup(300));
    lk_queue[1].push_back(make_lookup(301));
    wait_quiet();
    check_registers("after the lookups");
  endtask

  // Open a reduction and wait for its result
  task automatic open_reduction(int port, int group, int r);
    longint start = cycle;
    red_gen[r] = red_gen[r] + 2'd1;
    lk_queue[port].push_back(make_lookup(group, 1, r, red_gen[r]));
    while (unit.pruner.reduction[r].opening || (!unit.pruner.reduction[r].open && cycle < start + 8) ||
           unit.pruner.queue[port].size() != 0 || lk_queue[port].size() != 0 || lk_busy[port]) begin
      @(negedge clk);
      if (cycle > start + 400) begin
        fail($sformatf("reduction %0d did not open", r));
        break;
      end
    end
  endtask

  // Queue arrivals for the expected members of a reduction, except the skipped ones
  function automatic void arrive(int r, logic [63:0] skip, logic [1:0] gen, bit spread = 1);
    for (int p = 0; p < PEERS; p++)
      if (unit.pruner.reduction[r].expected[p] && !skip[p]) begin
        arrival_t a;
        int port = rng.below(4);
        a.reduction = r;
        a.peer = p;
        a.gen = gen;
        arr_queue[spread ? port : 0].push_back(a);
      end
  endfunction

  function automatic void arrive_one(int port, int r, int p, logic [1:0] gen);
    arrival_t a;
    a.reduction = r;
    a.peer = p;
    a.gen = gen;
    arr_queue[port].push_back(a);
  endfunction

  task automatic wait_closed(int r, int limit = 400);
    longint start = cycle;
    while (unit.pruner.reduction[r].open || unit.pruner.reduction[r].opening) begin
      @(negedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("reduction %0d did not close", r));
        break;
      end
    end
  endtask

  function automatic int last_close_of(int r);
    for (int i = close_log.size() - 1; i >= 0; i--)
      if (close_log[i].reduction == r)
        return i;
    return -1;
  endfunction

  // Close rules, drops, refused opens and the review cases of reductions
  task automatic run_reductions();
    int pool[$];
    logic [63:0] used = 0;
    int index;
    longint start;
    bring_up(0);
    program_maps(0, 0, 64);
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h41);
    clear_logs();

    note("reduction completes");
    open_reduction(0, 20, 7);
    arrive(7, 0, red_gen[7]);
    wait_closed(7);
    index = last_close_of(7);
    check(index >= 0 && !close_log[index].aborted && close_log[index].gen == red_gen[7], "reduction 7 not complete");

    note("empty reductions abort at once");
    open_reduction(1, 126, 8);
    wait_closed(8, 64);
    program_group(400, (64'h1 << 44) | (64'h1 << 45));
    fence(44);
    fence(45);
    wait_cycles(200);
    open_reduction(2, 400, 9);
    wait_closed(9, 64);
    used[44] = 1;
    used[45] = 1;

    note("arrivals that are dropped");
    open_reduction(3, 21, 10);
    arrive_one(0, 10, 0, red_gen[10] + 2'd1);
    for (int p = 0; p < PEERS; p++)
      if (!unit.pruner.reduction[10].expected[p]) begin
        arrive_one(1, 10, p, red_gen[10]);
        break;
      end
    wait_cycles(20);
    begin
      logic [63:0] expected = unit.pruner.reduction[10].expected;
      logic [63:0] last_member = expected & -expected;
      arrive(10, last_member, red_gen[10]);
      wait_cycles(40);
      arrive(10, last_member, red_gen[10], 0);
      wait_cycles(40);
      arrive(10, ~last_member, red_gen[10]);
    end
    wait_closed(10);
    wait_cycles(40);
    arrive(10, 0, red_gen[10]);
    wait_quiet();
    check_registers("after dropped arrivals");
    ahb_write({16'h0, PRUNER_BASE + PR_DROP}, 32'h1);

    note("open of an open reduction is refused");
    open_reduction(0, 22, 11);
    lk_queue[1].push_back(make_lookup(23, 1, 11, red_gen[11] + 2'd2));
    wait_quiet();
    check_registers("after a refused open");
    check(mgmt_irq === 1'b1, "mgmt_irq low after a refused open");
    arrive(11, 0, red_gen[11]);
    wait_closed(11);
    ahb_write({16'h0, PRUNER_BASE + PR_STATUS}, 32'h3);
    wait_cycles(4);
    check(mgmt_irq === |(unit.irq_status() & unit.irq_enable), "mgmt_irq wrong after clearing the pruner status");

    note("reduction number reused with a new generation");
    open_reduction(2, 24, 7);
    arrive_one(0, 7, 0, red_gen[7] - 2'd1);
    arrive(7, 0, red_gen[7]);
    wait_closed(7);
    wait_quiet();

    note("four opens in one cycle while arrivals stream");
    for (int i = 0; i < 4; i++)
      open_reduction(i, 30 + i, 20 + i);
    for (int i = 0; i < 4; i++)
      arrive(20 + i, 0, red_gen[20 + i]);
    wait_cycles(3);
    for (int i = 0; i < 4; i++) begin
      red_gen[12 + i] = red_gen[12 + i] + 2'd1;
      lk_queue[i].push_back(make_lookup(32 + 9 * i, 1, 12 + i, red_gen[12 + i]));
    end
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      arrive(12 + i, 0, red_gen[12 + i]);
    end
    for (int i = 0; i < 4; i++)
      wait_closed(12 + i);
    for (int i = 0; i < 4; i++)
      wait_closed(20 + i);
    wait_quiet();
    check_registers("after four opens");

    // Check that refresh words of dead peers do not restart the sweep
    note("sweep reaches reduction 50 with peers 3 and 35 dead");
    ahb_write({16'h0, PRUNER_BASE + PR_SWEEP}, 32'h0);
    fence(3);
    wait_cycles(200);
    fence(35);
    wait_cycles(200);
    used[3] = 1;
    used[35] = 1;
    program_group(500, (64'h1 << 9) | (64'h1 << 3) | (64'h1 << 35) | (64'h1 << 12) | (64'h1 << 52));
    wait_ahb_idle();
    open_reduction(0, 500, 50);
    arrive_one(1, 50, 12, red_gen[50]);
    arrive_one(2, 50, 52, red_gen[50]);
    wait_cycles(300);
    check(unit.pruner.reduction[50].open, "reduction 50 closed before peer 9 was fenced");
    ahb_write({16'h0, REG_IRQ_STATUS}, 32'h1);
    wait_cycles(4);
    irq_rise = -1;
    fence(9);
    used[9] = 1;
    wait_closed(50, 200);
    index = last_close_of(50);
    if (index >= 0) begin
      note($sformatf("reduction 50 aborted %0d cycles after mgmt_irq rose", close_log[index].at - irq_rise));
      check(close_log[index].aborted, "reduction 50 did not abort");
      check(close_log[index].at - irq_rise <= REDUCTIONS + 24,
            $sformatf("reduction 50 aborted %0d cycles after the decision", close_log[index].at - irq_rise));
    end
    wait_cycles(200);
    check_registers("after the sweep case");

    // Fence three peers within one sweep of 64 cycles, which runs one more sweep after it
    note("three fences during one sweep");
    ahb_write({16'h0, PRUNER_BASE + PR_SWEEP}, 32'h0);
    for (int p = 56; p < 59; p++) begin
      fence(p);
      used[p] = 1;
      wait_cycles(12);
    end
    wait_cycles(300);
    ahb_expect({16'h0, PRUNER_BASE + PR_SWEEP}, 32'd2, 32'hFFFF_FFFF, "SWEEP_COUNT after three fences in one sweep");

    // Fence of a missing member at every offset around the last arrival
    note("fence at every offset from 3 before to 70 after the last arrival");
    for (int p = 10; p < 63; p++)
      if (!used[p] && p != 12 && p != 52)
        pool.push_back(p);
    for (int offset = -3; offset <= 70; offset++) begin
      int member;
      bit member_last = offset % 2 != 0;
      longint fence_at;
      longint last_at;
      if (pool.size() == 0) begin
        logic [63:0] revive_set = 0;
        for (int p = 10; p < 63; p++)
          if (!used[p] && p != 12 && p != 52)
            revive_set[p] = 1;
        revive_all(revive_set);
        for (int p = 10; p < 63; p++)
          if (revive_set[p])
            pool.push_back(p);
      end
      member = pool.pop_front();
      program_group(900, (64'h1 << 1) | (64'h1 << 2) | (64'h1 << member));
      wait_ahb_idle();
      open_reduction(0, 900, 0);
      open_reduction(1, 900, 5);
      open_reduction(2, 900, 63);
      for (int i = 0; i < 3; i++) begin
        int r = i == 0 ? 0 : i == 1 ? 5 : 63;
        arrive_one(i, r, 1, red_gen[r]);
        if (member_last)
          arrive_one(i, r, 2, red_gen[r]);
      end
      last_at = cycle + 12;
      fence_at = last_at + offset - 6;
      if (fence_at < last_at) begin
        wait_until(fence_at);
        void'(ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h100 | 32'(member), 3'd2, 1'b1, 1'b0));
      end
      wait_until(last_at);
      for (int i = 0; i < 3; i++) begin
        int r = i == 0 ? 0 : i == 1 ? 5 : 63;
        arrive_one(i, r, member_last ? member : 2, red_gen[r]);
      end
      if (fence_at >= last_at) begin
        wait_until(fence_at);
        void'(ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h100 | 32'(member), 3'd2, 1'b1, 1'b0));
      end
      wait_closed(0);
      wait_closed(5);
      wait_closed(63);
      wait_ahb_idle();
      wait_cycles(60);
    end
    wait_quiet();
    check_registers("after the offset sweep");
  endtask

  // Write a region word while the crossbar stalls the slice, so that requests wait in its input stage
  task automatic region_write_in_stall(int g, int region, logic [31:0] word);
    plf_ref_request batch[$];
    int old_peer = int'(standard_region(g, region) >> 5) & 63;
    int new_peer = int'(word[10:5]);
    int id;
    int first_new = -1;
    int new_before = 0;
    longint write_start;
    longint write_end;
    longint release_at;
    note($sformatf("region %0d of slice %0d written while the crossbar stalls its requests", region, g));
    clear_logs();
    xb_ready_pct[g] = 0;
    wait_cycles(4);
    for (int i = 0; i < 20; i++)
      batch.push_back(send(g, i % 3 == 0 ? OP_STORE : i % 3 == 1 ? OP_LOAD : OP_ATOMIC, region));
    wait_cycles(40);
    check(last_req_ready[g] < cycle - 20, $sformatf("slice %0d: pg_req_ready high behind a stalled crossbar", g));
    id = ahb_post({16'h0, region_address(g, region)}, 1'b1, word);
    ahb_wait(id);
    write_start = xfer[id].start;
    write_end = xfer[id].finish;
    xfer.delete(id);
    wait_cycles(6);
    xb_ready_pct[g] = 100;
    release_at = cycle;

    // Follow with requests that meet no stall, which must take exactly five cycles
    wait_cycles(30);
    exact_enabled[g] = 1;
    for (int i = 0; i < 12; i++)
      batch.push_back(send(g, i % 2 == 0 ? OP_STORE : OP_LOAD, region));
    wait_quiet();
    exact_enabled[g] = 0;

    // Classify each request by the word it was judged against, in the order of acceptance
    foreach (batch[i]) begin
      plf_ref_request r = batch[i];
      bit old_used = r.forwarded && r.peer == old_peer;
      bit new_used;
      if (word[0] && word[4])
        new_used = r.forwarded && r.peer == new_peer;
      else
        new_used = !r.forwarded && r.resolved &&
                   (r.op == OP_STORE || r.answered && r.answer_status == STATUS_REFUSED);
      if (old_used == new_used) begin
        fail($sformatf("%s: lost or judged against neither word (forwarded %0d peer %0d answered %0d)",
                       unit.slice[g].name(r), r.forwarded, r.peer, r.answered));
        continue;
      end
      if (new_used && first_new < 0)
        first_new = i;
      if (old_used && first_new >= 0)
        fail($sformatf("%s: judged against the old word after a request before it used the new one",
                       unit.slice[g].name(r)));
      if (new_used && r.accepted < write_start)
        new_before++;
      if (old_used && r.accepted > write_end)
        fail($sformatf("%s: accepted after the write and judged against the old word", unit.slice[g].name(r)));
      if (r.forwarded && r.accepted > release_at + 30 && r.forward_cycle - r.accepted != 5)
        fail($sformatf("%s: forwarded %0d cycles after acceptance with nothing stalled", unit.slice[g].name(r),
                       r.forward_cycle - r.accepted));
    end

    // The request on the crossbar pins read the map long before, and the last one taken before the write waited
    // in the input stage
    check(batch[0].forwarded && batch[0].peer == old_peer,
          $sformatf("slice %0d: request held on xb_req_hdr was not judged against the old word", g));
    for (int i = batch.size() - 1; i >= 0; i--)
      if (batch[i].accepted < write_start) begin
        check(i >= first_new && first_new >= 0,
              $sformatf("slice %0d: last request taken before the write did not use the new word", g));
        break;
      end
    note($sformatf("%0d requests taken before the write used the new word", new_before));
    ahb_write({16'h0, region_address(g, region)}, standard_region(g, region));
  endtask

  // Registers, error responses, wait states and interrupts
  task automatic run_config_ahb();
    logic [31:0] data;
    logic [31:0] previous_ticks;
    logic [15:0] unmapped[$];
    logic [15:0] read_only[$];
    logic [15:0] reserved[$];
    int id;
    int last;
    longint write_start;
    longint write_end;
    int gaps;
    bring_up(-1);
    check_registers("after reset");
    for (int g = 0; g < 4; g++) begin
      ahb_check({16'h0, region_address(g, 0)});
      ahb_check({16'h0, region_address(g, 255)});
    end
    ahb_check({16'h0, group_address(0, 0)});
    ahb_check({16'h0, group_address(1023, 1)});

    note("writable registers");
    ahb_write({16'h0, REG_TIMEOUT}, 32'h0000_BEEF);
    ahb_write({16'h0, REG_QUIET}, 32'h0000_0003);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h5A5A_A5A5);
    ahb_write({16'h0, REG_MONITOR_HI}, 32'h0F0F_F0F0);
    for (int k = 0; k < 8; k++)
      ahb_write({16'h0, REG_HOME + 16'(4 * k)}, rng.next());
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h55);
    for (int g = 0; g < 4; g++)
      ahb_write({16'h0, slice_register(g, SL_INJECT)}, rng.next() & 32'h000F_3F3F);
    check_registers("after writes");
    for (int g = 0; g < 4; g++)
      ahb_write({16'h0, slice_register(g, SL_INJECT)}, 32'h0);

    note("read-only registers ignore writes");
    read_only = '{REG_ID, REG_PARAMS, REG_DEAD_LO, REG_DEAD_HI, REG_EPOCH, REG_EPOCH + 16'h1C, REG_CMD_STATUS,
                  REG_HOLDOFF, slice_register(0, SL_IN_USE), slice_register(3, SL_IN_USE), PRUNER_BASE + PR_OPEN_LO,
                  PRUNER_BASE + PR_OPEN_HI};
    foreach (read_only[i])
      ahb_write({16'h0, read_only[i]}, 32'hFFFF_FFFF);
    ahb_read({16'h0, REG_TICKS}, previous_ticks);
    ahb_write({16'h0, REG_TICKS}, 32'h0000_8000);
    ahb_read({16'h0, REG_TICKS}, data);
    check(data[15:0] - previous_ticks[15:0] <= 1 && data[31:16] == 0,
          $sformatf("TICKS went from %0d to %0d", previous_ticks, data));
    ahb_write({16'h0, REG_COMMAND}, 32'h0000_0305);
    check_registers("after writes to read-only registers");

    note("illegal sizes, unmapped addresses and addresses without a register");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        id = ahb_post({16'h0, REG_TIMEOUT}, 1'b1, 32'h1111, 3'(size));
        ahb_wait(id);
        id = ahb_post({16'h0, slice_register(1, SL_INJECT)}, 1'b0, 0, 3'(size));
        ahb_wait(id);
      end
    unmapped = '{16'h0080, 16'h0100, 16'h2000, 16'h3FFC, 16'h4420, 16'h4800, 16'h5FFC, 16'hA020, 16'hB000,
                 16'hFFFC};
    foreach (unmapped[i]) begin
      id = ahb_post({16'h0, unmapped[i]}, 1'b1, 32'hFFFF_FFFF);
      ahb_wait(id);
      id = ahb_post({16'h0, unmapped[i]}, 1'b0, 0);
      ahb_wait(id);
    end
    // The words just past the top's and the pruner's last registers are unmapped too (interface
    // specification, Address map): each access gets ERROR, and a write changes nothing.
    reserved = '{16'h0078, 16'h007C, 16'hA014, 16'hA018, 16'hA01C};
    foreach (reserved[i]) begin
      id = ahb_post({16'h0, reserved[i]}, 1'b1, 32'hFFFF_FFFF);
      ahb_wait(id);
      check(xfer[id].error, $sformatf("write to unmapped 0x%04h was not refused", reserved[i]));
      id = ahb_post({16'h0, reserved[i]}, 1'b0, 0);
      ahb_wait(id);
      check(xfer[id].error, $sformatf("read of unmapped 0x%04h was not refused", reserved[i]));
    end
    id = ahb_post({16'h0, REG_TIMEOUT}, 1'b1, 32'h2222, 3'd1);
    last = ahb_post({16'h0, REG_TIMEOUT}, 1'b0, 0);
    ahb_wait(last);
    check(xfer[last].rdata == 32'h0000_BEEF, $sformatf("read behind an ERROR returned 0x%08h", xfer[last].rdata));
    check(xfer[id].error, "write of a halfword was not refused");
    check_registers("after ERROR responses");

    note("transfers to another slave, upper address bits and idle transfers");
    id = ahb_post({16'h0, REG_TIMEOUT}, 1'b1, 32'h3333, 3'd2, 1'b0);
    id = ahb_post({16'h0, REG_IRQ_ENABLE}, 1'b1, 32'h7F, 3'd2, 1'b0);
    ahb_wait(id);
    ahb_write(32'h5A5A_0008, 32'h0000_0777);
    ahb_expect(32'hFFFF_0008, 32'h0000_0777, 32'hFFFF_FFFF, "TIMEOUT through an alias");
    ahb_idle_sel = 1;
    wait_cycles(20);
    for (int i = 0; i < 24; i++)
      last = ahb_post({16'h0, REG_EPOCH + 16'(4 * (i % 8))}, 1'b0, 0);
    ahb_wait(last);
    ahb_idle_sel = 0;
    check_registers("after pipelined reads");
    note($sformatf("average wait states: slice %0.1f, pruner %0.1f",
                   real'(ahb_slice_waits) / real'(ahb_slice_accesses > 0 ? ahb_slice_accesses : 1),
                   real'(ahb_pruner_waits) / real'(ahb_pruner_accesses > 0 ? ahb_pruner_accesses : 1)));

    ahb_write({16'h0, REG_QUIET}, 32'h0);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h0);
    ahb_write({16'h0, REG_MONITOR_HI}, 32'h0);
    ahb_write({16'h0, REG_TIMEOUT}, 32'd1000);
    program_maps(40, 41, 32);
    wait_holdoff();

    // A region write takes one request slot and splits old and new words
    note("region map write during back-to-back stores");
    exact_enabled[2] = 1;
    clear_logs();
    send_many(2, OP_STORE, 40, 120);
    wait_cycles(50);
    id = ahb_post({16'h0, region_address(2, 40)}, 1'b1, 32'h0);
    ahb_wait(id);
    write_start = xfer[id].start;
    write_end = xfer[id].finish;
    wait_quiet();
    gaps = 0;
    for (int i = 1; i < sent_log[2].size(); i++)
      gaps += int'(sent_log[2][i].accepted - sent_log[2][i - 1].accepted) - 1;
    note($sformatf("write from cycle %0d to %0d, %0d request slots lost", write_start, write_end, gaps));
    check(gaps == 1, $sformatf("region write took %0d request slots", gaps));
    foreach (sent_log[2][i]) begin
      plf_ref_request r = sent_log[2][i];
      if (r.accepted > write_end && r.forwarded)
        fail($sformatf("store accepted at %0d after the region write was forwarded", r.accepted));
      if (r.accepted < write_start && !r.forwarded)
        fail($sformatf("store accepted at %0d before the region write was dropped", r.accepted));
    end
    ahb_write({16'h0, region_address(2, 40)}, standard_region(2, 40));
    clear_logs();
    send_many(2, OP_LOAD, 41, 100);
    wait_cycles(40);
    ahb_write({16'h0, region_address(2, 41)}, 32'h1F | (32'd43 << 5));
    wait_quiet();
    ahb_write({16'h0, region_address(2, 41)}, standard_region(2, 41));
    exact_enabled[2] = 0;
    region_write_in_stall(1, 40, 32'h1F | (32'd43 << 5));
    region_write_in_stall(3, 41, 32'h0);

    note("group write during lookups");
    for (int i = 0; i < 100; i++)
      lk_queue[1].push_back(make_lookup(17));
    wait_cycles(30);
    program_group(17, 64'hF0F0_0000_0000_0F0F);
    wait_quiet();

    note("interrupt sources");
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h7F);
    fence(44);
    wait_cycles(20);
    check_registers("after a death");
    ahb_write({16'h0, REG_IRQ_STATUS}, 32'h1);
    revive(45);
    wait_cycles(REVIVE_DELAY + 4);
    check_registers("after a refused revive");
    ahb_write({16'h0, REG_IRQ_STATUS}, 32'h2);
    for (int g = 0; g < 4; g++) begin
      void'(send(g, OP_STORE, 200));
      wait_quiet();
      check_registers($sformatf("after a dropped store on slice %0d", g));
      ahb_write({16'h0, slice_register(g, SL_STATUS)}, 32'h1);
    end
    open_reduction(0, 5, 30);
    lk_queue[0].push_back(make_lookup(6, 1, 30, red_gen[30] + 2'd1));
    wait_quiet();
    check_registers("after a refused open");
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h01);
    check_registers("with the pruner interrupt masked");
    arrive(30, 0, red_gen[30]);
    wait_closed(30);
    ahb_write({16'h0, PRUNER_BASE + PR_STATUS}, 32'h2);
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h7F);
    check_registers("at the end");
  endtask

  // Send heartbeats away from the ticks
  logic [63:0] keep_alive = 0;

  always @(negedge clk) begin
    longint tick;
    longint period;
    int port;
    if (keep_alive != 0 && cycle % 150 == 0 && fabric_open) begin
      tick = next_tick(cycle);
      period = longint'(1000.0 / period_ns);
      port = 0;
      if (tick - cycle > 80 && cycle - (tick - period) > 80) begin
        if (keep_alive[0])
          hb_queue[1].push_back(0);
        for (int p = 0; p < PEERS; p++)
          if (keep_alive[p]) begin
            hb_queue[port].push_back(p);
            port = (port + 1) % 4;
          end
      end
    end
  end

  // Cycles at which TICKS changed while polled every step cycles
  task automatic watch_ticks(int duration, int step, output longint edges[$], output logic [15:0] values[$]);
    int ids[$];
    logic [15:0] previous;
    longint start = cycle;
    edges.delete();
    values.delete();
    while (cycle < start + duration) begin
      if (ahb_issue.size() < 2)
        ids.push_back(ahb_post({16'h0, REG_TICKS}, 1'b0, 0));
      wait_cycles(step);
    end
    ahb_wait(ids[$]);
    previous = xfer[ids[0]].rdata[15:0];
    foreach (ids[i]) begin
      if (xfer[ids[i]].rdata[15:0] != previous) begin
        edges.push_back(xfer[ids[i]].finish);
        values.push_back(xfer[ids[i]].rdata[15:0]);
        check(xfer[ids[i]].rdata[15:0] == previous + 16'd1, $sformatf("TICKS jumped from %0d to %0d", previous,
                                                                       xfer[ids[i]].rdata[15:0]));
      end
      previous = xfer[ids[i]].rdata[15:0];
      xfer.delete(ids[i]);
    end
  endtask

  function automatic bit near_stamp(longint at, int slack);
    foreach (tick_stamps[i])
      if (at >= tick_stamps[i] - slack && at <= tick_stamps[i] + slack)
        return 1;
    return 0;
  endfunction

  // Timeouts, link loss, revive rules and epochs
  task automatic run_liveness();
    longint edges[$];
    logic [15:0] values[$];
    longint period = longint'(1000.0 / period_ns);
    logic [63:0] wrap = 64'hF << 42;
    plf_ref_request old_load;
    plf_ref_request waiting_load;
    plf_ref_request waiting_atomic;
    bring_up(0);
    program_maps(16, 63, 0);
    wait_holdoff();

    note("tick period");
    watch_ticks(2 * int'(period) + 300, 1, edges, values);
    check(edges.size() == 2, $sformatf("%0d ticks in %0d cycles", edges.size(), 2 * period + 300));
    if (edges.size() == 2)
      check(edges[1] - edges[0] >= period - 1 && edges[1] - edges[0] <= period + 1,
            $sformatf("ticks %0d cycles apart", edges[1] - edges[0]));
    foreach (edges[i])
      check(near_stamp(edges[i], TICK_SLACK), $sformatf("tick at cycle %0d far from the reference clock", edges[i]));

    // Keep every peer alive with one heartbeat per tick, each peer on another port in each interval
    note("heartbeats on every port for every peer");
    ahb_write({16'h0, REG_TIMEOUT}, 32'd2);
    wait_clear_of_ticks(3 * TICK_SLACK);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'hFFFF_FFFF);
    ahb_write({16'h0, REG_MONITOR_HI}, 32'hFFFF_FFFF);
    for (int interval = 0; interval < 5; interval++) begin
      wait_until(next_tick(cycle) + period / 2);
      for (int p = 0; p < PEERS; p++)
        hb_queue[(p + interval) % 4].push_back(p);
    end

    // Leave every counter at zero, which is the same whether a counter holds or clears while not monitored
    wait_cycles(40);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h0);
    ahb_write({16'h0, REG_MONITOR_HI}, 32'h0);
    check_registers("after heartbeats on every port");

    note("heartbeat timeouts");
    ahb_write({16'h0, REG_TIMEOUT}, 32'd3);
    keep_alive = 64'hFF;
    wait_clear_of_ticks(3 * TICK_SLACK);
    ahb_write({16'h0, REG_MONITOR_HI}, 32'h00FF_00FF);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h0000_FFFF);
    wait_until(next_tick(cycle) + 2 * period - 80);
    ahb_check({16'h0, REG_DEAD_LO});
    wait_cycles(250);
    check_registers("after heartbeat timeouts");

    note("link loss of a home port");
    keep_alive = 64'hFFFF_00FF;
    ahb_write({16'h0, REG_HOME + 16'h8}, 32'h5555_5555);
    ahb_write({16'h0, REG_HOME + 16'hC}, 32'h5555_5555);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h00FF_00FF);
    wait_cycles(300);
    wait_clear_of_ticks(3 * TICK_SLACK);

    // Deaths pending together are decided one per cycle in round-robin order
    clear_logs();
    for (int g = 0; g < 4; g++)
      send_many(g, OP_LOAD, 16 + 2 * g, 120);
    wait_cycles(50);
    link_up[5] = 1'b0;
    wait_quiet();
    begin
      longint first[4];
      int order[$];
      for (int g = 0; g < 4; g++)
        check_fence_order(g, 16 + 2 * g, first[g]);
      for (int g = 0; g < 4; g++)
        order.push_back(g);
      order.sort() with (first[item]);
      note($sformatf("peers 16, 18, 20 and 22 fenced from cycles %0d, %0d, %0d and %0d", first[0], first[1],
                     first[2], first[3]));
      check(first[order[3]] - first[order[0]] <= 8, "deaths pending together not decided one per cycle");
      for (int i = 0; i < 3; i++)
        check(order[i + 1] == (order[i] + 1) % 4 && first[order[i + 1]] > first[order[i]],
              "deaths pending together not decided in round-robin order");
    end
    check_registers("after link loss");
    note("revive while the home link is still down");
    revive_all(64'h1 << 16);
    wait_cycles(60);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h01FF_00FF);
    wait_cycles(60);
    check_registers("after a revive on a lost link");
    link_up[5] = 1'b1;

    note("fence of a dead peer and COMMAND with both bits");
    ahb_write({16'h0, PRUNER_BASE + PR_SWEEP}, 32'h0);
    ahb_write({16'h0, REG_IRQ_STATUS}, 32'h3);
    fence(16);
    ahb_write({16'h0, REG_COMMAND}, 32'h300 | 32'd17);
    wait_cycles(40);
    check_registers("after a fence of a dead peer");

    note("revive refusals and the quiet time");
    ahb_write({16'h0, REG_QUIET}, 32'd1);
    revive(40);
    wait_cycles(REVIVE_DELAY + 4);
    ahb_check({16'h0, REG_CMD_STATUS});
    hold_all[0] = 1;
    old_load = send(0, OP_LOAD, 41);
    wait_forwarded(old_load);
    hold_all[0] = 0;
    held[0].delete();
    old_load.hold_response = 0;
    wait_clear_of_ticks(3 * TICK_SLACK);
    fence(41);
    wait_cycles(40);
    rsp_direct[0].push_back(response_for(old_load));
    wait_until(next_tick(cycle) + 3 * TICK_SLACK);
    wait_clear_of_ticks(3 * TICK_SLACK);
    check(unit.revive_outcome(41, cycle + REVIVE_DELAY) == 0, "bench: first revive of peer 41 not certain to fail");
    revive(41);
    wait_cycles(REVIVE_DELAY + 4);
    ahb_check({16'h0, REG_CMD_STATUS});
    ahb_check({16'h0, REG_DEAD_HI});
    wait_until(next_tick(cycle) + 3 * TICK_SLACK);
    wait_clear_of_ticks(3 * TICK_SLACK);
    check(unit.revive_outcome(41, cycle + REVIVE_DELAY) == 1, "bench: second revive of peer 41 not certain to pass");
    revive(41);
    wait_cycles(REVIVE_DELAY + 4);
    check_registers("after the quiet time");
    ahb_write({16'h0, REG_QUIET}, 32'd0);

    // Hold a load and an atomic in ALLOC while the epochs of their peers wrap
    note("epochs wrap after sixteen fences, with a load and a store waiting for an entry");
    for (int g = 2; g < 4; g++) begin
      hold_all[g] = 1;
      send_many(g, OP_LOAD, 58 + g, unit.entries);
    end
    while (held[2].size() < unit.entries || held[3].size() < unit.entries)
      @(negedge clk);
    waiting_load = send(2, OP_LOAD, 42);
    waiting_atomic = send(3, OP_ATOMIC, 43);
    void'(send(3, OP_STORE, 43));
    wait_cycles(30);
    for (int round = 0; round < 16; round++) begin
      for (int p = 42; p < 46; p++)
        fence(p);
      wait_cycles(40);
      for (int p = 42; p < 46; p++)
        void'(send(round % 2, OP_LOAD, p));
      revive_all(wrap);
      for (int p = 42; p < 46; p++)
        void'(send((round + 1) % 2, OP_LOAD, p));
    end
    for (int g = 2; g < 4; g++) begin
      hold_all[g] = 0;
      respond_held(g, 4, 1);
    end
    wait_quiet();
    check(!waiting_load.forwarded && waiting_load.answered, "load that waited across sixteen fences was forwarded");
    check(!waiting_atomic.forwarded && waiting_atomic.answered,
          "atomic that waited across sixteen fences was forwarded");
    keep_alive = 0;
    check_registers("after sixteen fences");
  endtask

  function automatic void traffic(bit on);
    for (int g = 0; g < 4; g++) begin
      req_auto[g] = on;
      lk_auto[g] = on;
    end
    red_auto = on;
  endfunction

  // Fence of a peer whose revive waits, at every distance from the revive write to past its decision
  task automatic run_revive_fence();
    int trials = REVIVE_DELAY + 6;
    int refused_last = -1;
    int killed_first = -1;
    int killed_after_refusal = 0;
    int last_offset = 1;
    bring_up(0);
    wait_holdoff();

    note($sformatf("fence peers 0 to %0d and wait out the quiet time", trials - 1));
    for (int p = 0; p < trials; p++)
      fence(p);
    wait_cycles(200);
    for (int p = 0; p < trials; p++)
      while (unit.revive_outcome(p, cycle + REVIVE_DELAY) != 1)
        wait_cycles(16);
    check_registers("after the fences");

    for (int delay = 0; delay < trials; delay++) begin
      int p = delay;
      int word = p / 8;
      int field = 4 * (p % 8);
      logic [3:0] epoch_before = unit.fence.epoch[p];
      int revive_id;
      int fence_id;
      longint fence_end;
      int offset;
      bit refused;
      logic [31:0] data;
      logic [31:0] dead_word;
      logic [31:0] irq;
      logic [31:0] status;

      // Revive the peer, then fence it a set number of cycles later
      while (cycle <= unit.revive_settled + 4)
        @(negedge clk);
      ahb_write({16'h0, REG_IRQ_STATUS}, 32'h3);
      revive_id = ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h200 | 32'(p));

      // Space the two writes by one transfer to another slave for the offset of one idle cycle
      if (delay == 1)
        void'(ahb_post({16'h0, REG_ID}, 1'b0, 0, 3'd2, 1'b0, 1'b0));
      if (delay > 1) begin
        ahb_wait(revive_id);
        wait_cycles(delay - 2);
      end
      fence_id = ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h100 | 32'(p));
      ahb_wait(fence_id);
      fence_end = xfer[fence_id].finish;
      offset = int'(fence_end - xfer[revive_id].finish);
      xfer.delete(revive_id);
      xfer.delete(fence_id);
      check(offset == last_offset + 1, $sformatf("fence written %0d cycles after the revive, %0d before", offset,
                                                 last_offset));
      last_offset = offset;

      // Read the epoch to tell which side of the decision the fence landed on
      wait_until((fence_end + 14 > unit.revive_settled ? fence_end + 14 : unit.revive_settled) + 30);
      ahb_read({16'h0, REG_EPOCH + 16'(4 * word)}, data);
      if (data[field +: 4] == epoch_before)
        refused = 1;
      else if (data[field +: 4] == epoch_before + 4'd1)
        refused = 0;
      else
        fail($sformatf("offset %0d: epoch of peer %0d reads %0d, was %0d", offset, p, data[field +: 4],
                       epoch_before));
      if (unit.contested_peer == p)
        unit.resolve_contest(refused);
      if (refused)
        note($sformatf("fence of peer %0d %0d cycles after its revive: revive refused", p, offset));
      else
        note($sformatf("fence of peer %0d %0d cycles after its revive: revive passed, peer fenced again", p, offset));

      // Check the outcome against the rule, and against the model only where the rule holds, so that each miss is
      // reported once and the sweep runs to its end
      ahb_read({16'h0, REG_DEAD_LO + 16'(4 * (p / 32))}, dead_word);
      ahb_read({16'h0, REG_IRQ_STATUS}, irq);
      ahb_read({16'h0, REG_CMD_STATUS}, status);
      if (refused) begin
        if (!dead_word[p % 32] || irq[1:0] != 2'b10 || status[13:8] != 6'(p))
          fail({$sformatf("offset %0d: fence of peer %0d must refuse its revive, but ", offset, p),
                $sformatf("DEAD bit %0d, IRQ_STATUS 0x%02h, CMD_STATUS 0x%04h (epoch %0d unchanged)",
                          dead_word[p % 32], irq, status, epoch_before)});
        refused_last = offset;
        if (killed_first >= 0)
          killed_after_refusal++;
      end else begin
        if (!dead_word[p % 32] || irq[1:0] != 2'b01)
          fail($sformatf("offset %0d: fence of revived peer %0d must kill it, but DEAD bit %0d, IRQ_STATUS 0x%02h",
                         offset, p, dead_word[p % 32], irq));
        if (killed_first < 0)
          killed_first = offset;
      end
      if (dead_word[p % 32] && irq[1:0] == (refused ? 2'b10 : 2'b01)) begin
        ahb_expect({16'h0, REG_DEAD_LO + 16'(4 * (p / 32))}, unit.dead_vector() >> (32 * (p / 32)),
                   32'h1 << (p % 32), "model DEAD bit");
        ahb_expect({16'h0, REG_EPOCH + 16'(4 * word)}, unit.epoch_word(word), 32'hF << field, "model epoch");
        ahb_check({16'h0, REG_IRQ_STATUS});
        if (refused)
          ahb_check({16'h0, REG_CMD_STATUS});
      end
    end

    note($sformatf("revives refused up to offset %0d, fenced peers again from offset %0d", refused_last,
                   killed_first));
    if (killed_first < 0)
      fail("no fence came after the revive decision");
    else
      check(killed_first > REVIVE_EARLIEST,
            $sformatf("a fence %0d cycles after the revive write did not refuse it", killed_first));
    check(killed_after_refusal == 0, "a fence refused the revive after a closer one had come after the decision");
    wait_cycles(100);
    check_registers("after the fences around revives");
  endtask

  // Second revive, of a live peer, written around the decision of a waiting revive whose peer was fenced after it
  task automatic run_revive_second();
    int first_offset = 6;
    int last_offset = 40;
    int trials = last_offset - first_offset + 1;
    int other = PEERS - 1;
    int replaced_last = -1;
    int decided_first = -1;
    int replaced_after_decision = 0;
    int previous_offset = first_offset - 1;
    bring_up(0);
    wait_holdoff();

    note($sformatf("fence peers 0 to %0d and wait out the quiet time", trials - 1));
    for (int p = 0; p < trials; p++)
      fence(p);
    wait_cycles(200);
    for (int p = 0; p < trials; p++)
      while (unit.revive_outcome(p, cycle + REVIVE_DELAY) != 1)
        wait_cycles(16);
    check_registers("after the fences");

    for (int gap = 0; gap < trials; gap++) begin
      int p = gap;
      int word = p / 8;
      int field = 4 * (p % 8);
      logic [3:0] epoch_before = unit.fence.epoch[p];
      int revive_id;
      int fence_id;
      int second_id;
      int fence_offset;
      int offset;
      int first_refused = -1;
      bit replaced;
      string outcome;
      longint poll_start;
      logic [31:0] data;
      logic [31:0] dead_word;
      logic [31:0] irq;
      logic [31:0] status;

      // Revive the peer and fence it in the next transfer
      while (cycle <= unit.revive_settled + 4)
        @(negedge clk);
      ahb_write({16'h0, REG_IRQ_STATUS}, 32'h3);
      revive_id = ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h200 | 32'(p));
      ahb_wait(revive_id);
      fence_id = ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h100 | 32'(p));

      // Space the second revive by one transfer to another slave for the offset of one idle cycle
      if (gap == 1)
        void'(ahb_post({16'h0, REG_ID}, 1'b0, 0, 3'd2, 1'b0, 1'b0));
      if (gap > 1) begin
        ahb_wait(fence_id);
        wait_cycles(gap - 2);
      end
      second_id = ahb_post({16'h0, REG_COMMAND}, 1'b1, 32'h200 | 32'(other));
      ahb_wait(second_id);
      fence_offset = int'(xfer[fence_id].finish - xfer[revive_id].finish);
      offset = int'(xfer[second_id].finish - xfer[revive_id].finish);
      xfer.delete(revive_id);
      xfer.delete(fence_id);
      xfer.delete(second_id);
      check(fence_offset <= REVIVE_EARLIEST,
            $sformatf("fence written %0d cycles after the revive, too late to refuse it for certain", fence_offset));
      check(offset == previous_offset + 1, $sformatf("second revive written %0d cycles after the first, %0d before",
                                                     offset, previous_offset));
      previous_offset = offset;

      // Poll for the first refusal to learn which revive was decided first
      poll_start = cycle;
      do begin
        ahb_read({16'h0, REG_IRQ_STATUS}, irq);
      end while (!irq[1] && cycle < poll_start + 100);
      if (irq[1]) begin
        ahb_read({16'h0, REG_CMD_STATUS}, status);
        first_refused = int'(status[13:8]);
      end else begin
        fail($sformatf("offset %0d: no revive refused within 100 cycles of the second revive", offset));
      end
      replaced = first_refused != p;
      if (first_refused >= 0 && first_refused != p && first_refused != other)
        fail($sformatf("offset %0d: first refused revive is of peer %0d, expected %0d or %0d", offset, first_refused, p,
                       other));

      // Check the outcome against the rule, and against the model only where the rule holds
      wait_until(unit.revive_settled + 30);
      ahb_read({16'h0, REG_DEAD_LO + 16'(4 * (p / 32))}, dead_word);
      ahb_read({16'h0, REG_EPOCH + 16'(4 * word)}, data);
      ahb_read({16'h0, REG_IRQ_STATUS}, irq);
      ahb_read({16'h0, REG_CMD_STATUS}, status);
      if (replaced)
        outcome = "revive replaced";
      else
        outcome = "revive refused first";
      note({$sformatf("fence %0d and second revive %0d cycles after the revive of peer %0d: %s, ", fence_offset, offset,
                      p, outcome),
            $sformatf("DEAD bit %0d, epoch %0d, IRQ_STATUS 0x%02h, CMD_STATUS 0x%04h", dead_word[p % 32],
                      data[field +: 4], irq, status)});
      if (!dead_word[p % 32] || data[field +: 4] != epoch_before || irq[1:0] != 2'b10 || status[13:8] != 6'(other) ||
          status[0])
        fail({$sformatf("offset %0d: peer %0d fenced after its revive must stay dead with epoch %0d, ", offset, p,
                        epoch_before),
              $sformatf("and the revive of peer %0d must be refused last, but DEAD bit %0d, epoch %0d, ", other,
                        dead_word[p % 32], data[field +: 4]),
              $sformatf("IRQ_STATUS 0x%02h, CMD_STATUS 0x%04h", irq, status)});
      else begin
        ahb_expect({16'h0, REG_DEAD_LO + 16'(4 * (p / 32))}, unit.dead_vector() >> (32 * (p / 32)),
                   32'h1 << (p % 32), "model DEAD bit");
        ahb_expect({16'h0, REG_EPOCH + 16'(4 * word)}, unit.epoch_word(word), 32'hF << field, "model epoch");
        ahb_check({16'h0, REG_IRQ_STATUS});
        ahb_check({16'h0, REG_CMD_STATUS});
      end

      // Track where the waiting revive stops being replaced
      if (replaced) begin
        replaced_last = offset;
        if (decided_first >= 0)
          replaced_after_decision++;
      end else if (decided_first < 0) begin
        decided_first = offset;
      end
    end

    note($sformatf("revive replaced up to offset %0d, decided before the second revive from offset %0d",
                   replaced_last, decided_first));
    if (decided_first < 0)
      fail("the waiting revive was not decided inside the sweep");
    else
      check(decided_first >= REVIVE_EARLIEST,
            $sformatf("a revive was decided before a second revive written %0d cycles after it", decided_first));
    check(replaced_after_decision == 0,
          "a revive was replaced after a closer second revive had come after its decision");
    wait_cycles(100);
    check_registers("after the second revives");
  endtask

  // Fabric reset alone in mid-traffic
  task automatic run_resets_fabric();
    int in_flight[$];
    longint edges[$];
    logic [15:0] values[$];
    longint release_at;
    int id;
    plf_ref_request r;
    bring_up(0);
    program_maps(0, 79, 64);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'hFFFF_FFFF);
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h3F);
    hb_auto = 1;
    wait_holdoff();
    fence(12);
    fence(13);
    for (int g = 0; g < 4; g++) begin
      rsp_lat_min[g] = 20;
      rsp_lat_max[g] = 120;
    end
    note("traffic on every port");
    traffic(1);
    wait_cycles(800);

    // Back up the north answers of the requests in flight while slice 0 allocates and the others drop a store in
    // every cycle
    mix_refused = 30;
    wait_cycles(20);
    for (int g = 0; g < 4; g++) begin
      rsp_hold[g] = 1;
      req_auto[g] = 0;
      req_queue[g].delete();
      if (g == 0)
        send_many(g, OP_LOAD, 5, 40);
      else
        send_many(g, OP_STORE, 200, 40);
    end
    wait_cycles(10);

    // Reset while every port is offered a transfer
    note("fabric reset in mid-traffic");
    for (int g = 0; g < 4; g++) begin
      lk_first_accept[g] = -1;
      arr_first_accept[g] = -1;
      arrive_one(g, 40 + g, g, 2'd3);
    end
    void'(ahb_post({16'h0, region_address(2, 3)}, 1'b0, 0, 3'd2, 1'b1, 1'b0));
    wait_cycles(6);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(12);
    id = ahb_post({16'h0, REG_ID}, 1'b0, 0);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    release_at = cycle;
    mix_refused = 3;
    for (int g = 0; g < 4; g++)
      rsp_hold[g] = 0;
    ahb_wait(id);
    check(xfer[id].rdata == ID_VALUE && !xfer[id].error, "first access after the fabric reset failed");

    // Check that partition accesses wait for the clear and see cleared memories
    for (int g = 0; g < 4; g++)
      in_flight.push_back(ahb_post({16'h0, region_address(g, 3)}, 1'b0, 0));
    in_flight.push_back(ahb_post({16'h0, group_address(5, 0)}, 1'b0, 0));
    foreach (in_flight[i]) begin
      ahb_wait(in_flight[i]);
      check(xfer[in_flight[i]].rdata == 0, $sformatf("read of 0x%04h after the reset returned 0x%08h",
                                                     xfer[in_flight[i]].addr[15:0], xfer[in_flight[i]].rdata));
    end
    check(xfer[in_flight[0]].finish > release_at + 256,
          $sformatf("slice access finished %0d cycles after the reset, before the region maps were cleared",
                    xfer[in_flight[0]].finish - release_at));
    foreach (in_flight[i])
      xfer.delete(in_flight[i]);
    note($sformatf("first access after the fabric reset finished %0d cycles after the reset pin rose",
                   xfer[id].finish - release_at));
    wait_cycles(200);
    check_registers("after the fabric reset");
    for (int g = 0; g < 4; g++) begin
      check(lk_first_accept[g] < 0 || lk_first_accept[g] > release_at + 128,
            $sformatf("lookup port %0d accepted %0d cycles after reset, before the banks were cleared", g,
                      lk_first_accept[g] - release_at));
      check(arr_first_accept[g] > release_at + 128,
            $sformatf("arrival port %0d accepted %0d cycles after reset, before the banks were cleared", g,
                      arr_first_accept[g] - release_at));
    end
    for (int g = 0; g < 4; g++)
      for (int r = 0; r < 80; r += 19)
        ahb_check({16'h0, region_address(g, r)});
    for (int k = 0; k < 128; k += 37)
      ahb_check({16'h0, group_address(k, 1)});

    // Check that ticks go on and the first one is not early
    watch_ticks(1500, 5, edges, values);
    check(edges.size() >= 1, "no tick after the fabric reset");
    foreach (edges[i])
      check(near_stamp(edges[i], TICK_SLACK), $sformatf("tick at %0d far from the reference clock", edges[i]));
    check(values.size() == 0 || values[0] == 16'd1 || values[0] == 16'd2,
          $sformatf("TICKS reached %0d first after the reset", values.size() ? values[0] : 0));

    // Reset while a slice access waits, then access the same slice first
    note("fabric resets during slice accesses");
    traffic(0);
    for (int g = 0; g < 4; g++) begin
      int next_id;
      void'(ahb_post({16'h0, slice_register(g, SL_STALE)}, 1'b0, 0, 3'd2, 1'b1, 1'b0));
      wait_cycles(6);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      wait_cycles(6);
      next_id = ahb_post({16'h0, region_address(g, 7)}, 1'b0, 0);
      #(period_ns * 0.45);
      rst_n = 1'b1;
      release_at = cycle;
      ahb_wait(next_id);
      check(xfer[next_id].rdata == 0 && xfer[next_id].finish > release_at + 256,
            $sformatf("slice %0d: first access after a reset read 0x%08h after %0d cycles", g,
                      xfer[next_id].rdata, xfer[next_id].finish - release_at));
      xfer.delete(next_id);
    end

    // Old responses are dropped inside the hold-off
    note("old responses inside the hold-off, new entry outside");
    program_maps(0, 15, 16);
    wait_until(cycle + 1);
    while (holdoff_ticks(1) < 3)
      @(negedge clk);
    rsp_direct[0].push_back(response_raw(0, 9, 4'd0));
    void'(ahb_post({16'h0, REG_QUIET}, 1'b1, 32'd2, 3'd2, 1'b1, 1'b0));
    while (unit.holdoff) begin
      if (rsp_direct[0].size() == 0)
        rsp_direct[0].push_back(response_raw(0, 9, 4'd0));
      @(negedge clk);
    end
    rsp_direct[0].push_back(response_raw(0, 9, 4'd0));
    wait_cycles(4);
    hold_all[0] = 1;
    r = send(0, OP_LOAD, 9);
    while (!r.forwarded && cycle < release_at + 20000)
      @(negedge clk);
    hold_all[0] = 0;
    held[0].delete();
    r.hold_response = 0;
    rsp_direct[0].push_back(response_raw(r.index, 9, 4'd0));
    wait_quiet();
    check_registers("after the hold-off");

    note("traffic after the reset");
    auto_peers = 64'hFFFF;
    ahb_write({16'h0, REG_MONITOR_LO}, 32'hFFFF_FFFF);
    traffic(1);
    wait_cycles(1200);
    traffic(0);
    wait_quiet();
    hb_auto = 0;
    check_registers("at the end");

    // Write a group's high half after a fabric reset with its low half written only before it
    for (int k = 9; k >= 5; k -= 4) begin
      note($sformatf("low half of group 5 before a fabric reset, high half of group %0d after it", k));

      // Reset just after a tick, so that no tick falls inside the clear, which keeps the slices closed
      wait_until(next_tick(cycle) + 3 * TICK_SLACK);
      ahb_write({16'h0, group_address(5, 0)}, 32'hA5A5_A5A5);
      wait_cycles(4);
      pulse_fabric_reset(6);
      ahb_write({16'h0, REG_QUIET}, 32'd0);
      ahb_write({16'h0, group_address(k, 1)}, 32'h1234_5678);
      ahb_expect({16'h0, group_address(k, 0)}, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("low half of group %0d written by its high half after a fabric reset", k));
      ahb_expect({16'h0, group_address(k, 1)}, 32'h1234_5678, 32'hFFFF_FFFF,
                 $sformatf("high half of group %0d written after a fabric reset", k));
      for (int half = 0; half < 2; half++) begin
        ahb_check({16'h0, group_address(5, half)});
        ahb_check({16'h0, group_address(9, half)});
      end
    end
    wait_holdoff();
    check_registers("after the group writes across fabric resets");
  endtask

  // Reference reset alone in mid-traffic
  task automatic run_resets_reference();
    logic [31:0] ticks_before;
    longint start;
    int id;
    bring_up(0);
    program_maps(16, 63, 0);
    wait_holdoff();
    ahb_write({16'h0, REG_TIMEOUT}, 32'd2);
    keep_alive = 64'hFFFF;
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h0000_FFFF);
    auto_peers = ~64'hFFFF;
    for (int g = 0; g < 4; g++)
      req_auto[g] = 1;
    wait_cycles(2500);

    // Heartbeats of peers 0 to 7 stop just before the reset
    note("reference reset in mid-traffic");
    while (!(cycle % 150 == 1 && next_tick(cycle) - cycle > 300))
      @(negedge clk);
    keep_alive = 64'hFF00;
    wait_cycles(20);
    #(period_ns * 0.3);
    ref_rst_n = 1'b0;
    wait_cycles(30);
    ahb_read({16'h0, REG_TICKS}, ticks_before);
    start = cycle;
    while (cycle < start + 5500) begin
      wait_cycles(500);
      ahb_expect({16'h0, REG_TICKS}, ticks_before, 32'hFFFF_FFFF, "TICKS during the reference reset");
      ahb_check({16'h0, REG_DEAD_LO});
    end
    id = ahb_post({16'h0, REG_TICKS}, 1'b0, 0);
    #(period_ns * 0.45);
    ref_rst_n = 1'b1;
    ahb_wait(id);
    check(xfer[id].rdata == ticks_before, "TICKS changed at the end of the reference reset");
    note("ticks resume and the silent peers time out");
    wait_cycles(2600);
    for (int g = 0; g < 4; g++)
      req_auto[g] = 0;
    wait_quiet();
    check_registers("after the reference reset");
    keep_alive = 0;

    // The hold-off cannot end while ticks are stopped
    note("fabric reset while the reference reset is held");
    #(period_ns * 0.3);
    ref_rst_n = 1'b0;
    wait_cycles(40);
    pulse_fabric_reset(10);
    wait_cycles(4);
    ahb_write({16'h0, REG_QUIET}, 32'd0);
    wait_cycles(3000);
    check(unit.holdoff, "hold-off ended while the reference reset was held");
    ahb_check({16'h0, REG_HOLDOFF});
    ref_rst_n = 1'b1;
    wait_holdoff();
    check_registers("after both resets");
    auto_peers = 64'hFFFF_0000;
    program_maps(16, 31, 0);
    for (int g = 0; g < 4; g++)
      req_auto[g] = 1;
    wait_cycles(600);
    for (int g = 0; g < 4; g++)
      req_auto[g] = 0;
    wait_quiet();
  endtask

  // Random mix of everything
  task automatic run_random();
    logic [63:0] fenced = 0;
    logic [15:0] monitored_ports = 16'h00F0;
    bring_up(0);
    program_maps(0, 79, 64);
    ahb_write({16'h0, REG_MONITOR_LO}, 32'h0000_FF00);
    ahb_write({16'h0, REG_HOME + 16'h4}, 32'h7654_7654);
    ahb_write({16'h0, REG_IRQ_ENABLE}, 32'h7F);
    hb_auto = 1;
    hb_auto_peers = 16;
    wait_holdoff();
    for (int epoch = 0; epoch < 10; epoch++) begin
      note($sformatf("random epoch %0d", epoch));
      for (int g = 0; g < 4; g++) begin
        req_gap[g] = rng.below(40);
        lk_gap[g] = rng.below(40);
        arr_gap[g] = rng.below(40);
        xb_ready_pct[g] = 50 + rng.below(51);
        rsp_ready_pct[g] = 50 + rng.below(51);
        rsp_lat_min[g] = 2 + rng.below(20);
        rsp_lat_max[g] = rsp_lat_min[g] + rng.below(150);
        mix_store = rng.below(40);
        mix_refused = rng.below(10);
      end
      traffic(1);
      for (int step = 0; step < 20; step++) begin
        int choice = rng.below(10);
        int p = rng.below(64);
        wait_cycles(40 + rng.below(60));
        case (choice)
          0, 1: if (!unit.fence.dead[p] && popcount(dead_now()) < 12 &&
                    (unit.revive_peer != p || cycle > unit.revive_settled + 4)) begin
            fence(p);
            fenced[p] = 1;
          end
          2, 3: if (unit.fence.dead[p] && unit.revive_outcome(p, cycle + REVIVE_DELAY) == 1 &&
                    cycle > unit.revive_settled + 4)
            revive(p);
          4: begin
            int port = 4 + rng.below(4);
            link_up[port] = ~link_up[port];
          end
          5: begin
            int g = rng.below(4);
            int r = rng.below(64);
            void'(ahb_post({16'h0, region_address(g, r)}, 1'b1,
                           standard_region(g, r) & ~32'(rng.below(8) << 1) | 32'(rng.below(64) << 5), 3'd2, 1'b1,
                           1'b0));
          end
          6: program_group(rng.below(64), rng.next());
          7: void'(ahb_post({16'h0, REG_EPOCH + 16'(4 * rng.below(8))}, 1'b0, 0, 3'd2, 1'b1, 1'b0));
          default: void'(ahb_post({16'h0, slice_register(rng.below(4), SL_IN_USE)}, 1'b0, 0, 3'd2, 1'b1, 1'b0));
        endcase
      end
      traffic(0);
      wait_quiet();
      check_registers($sformatf("after random epoch %0d", epoch));
      link_up = 16'hFFFF;
    end
    hb_auto = 0;
  endtask


  // End of run
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_on = $test$plusargs("trace");
    rng = new(seed);
    unit = new();
    for (int g = 0; g < 4; g++) begin
      pg_req_hdr[g] = 0;
      xb_rsp_hdr[g] = 0;
      hb_peer[g] = 0;
      lk_req_group[g] = 0;
      lk_req_reduction[g] = 0;
      lk_req_gen[g] = 0;
      red_arr_reduction[g] = 0;
      red_arr_peer[g] = 0;
      red_arr_gen[g] = 0;
      req_current[g] = null;
      accepted[g] = 0;
      lk_served[g] = 0;
      lk_slot[g] = 0;
      forwards[g] = 0;
      last_xb_low[g] = 0;
      last_rsp_low[g] = 0;
      last_req_ready[g] = 0;
      rsp_busy[g] = 0;
      lk_busy[g] = 0;
      arr_busy[g] = 0;
      xb_waiting[g] = 0;
      pg_waiting[g] = 0;
      req_auto[g] = 0;
      lk_auto[g] = 0;
      hold_all[g] = 0;
      rsp_hold[g] = 0;
      exact_enabled[g] = 0;
    end
    for (int r = 0; r < REDUCTIONS; r++) begin
      red_gen[r] = 0;
      red_claimed[r] = 0;
      arr_scheduled[r] = 0;
    end
    $display("[0] %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "fence_races": run_fence_races();
      "responses": run_responses();
      "retire_ecc": run_retire_ecc();
      "pruner_lookups": run_pruner_lookups();
      "reductions": run_reductions();
      "config_ahb": run_config_ahb();
      "liveness": run_liveness();
      "revive_fence": run_revive_fence();
      "revive_second": run_revive_second();
      "resets_fabric": run_resets_fabric();
      "resets_reference": run_resets_reference();
      "drain": run_drain();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
