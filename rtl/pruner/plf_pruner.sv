// Group pruner partition

module plf_pruner (
  input  logic        clk,
  input  logic        rst_n,
  // The flow stitches the scan chains, so scan_en and scan_in have no load here
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        lk0_req_valid,
  output logic        lk0_req_ready,
  input  logic [9:0]  lk0_req_group,
  input  logic        lk0_req_open,
  input  logic [5:0]  lk0_req_reduction,
  input  logic [1:0]  lk0_req_gen,
  output logic        lk0_rsp_valid,
  output logic [63:0] lk0_rsp_mask,
  output logic [6:0]  lk0_rsp_count,
  input  logic        lk1_req_valid,
  output logic        lk1_req_ready,
  input  logic [9:0]  lk1_req_group,
  input  logic        lk1_req_open,
  input  logic [5:0]  lk1_req_reduction,
  input  logic [1:0]  lk1_req_gen,
  output logic        lk1_rsp_valid,
  output logic [63:0] lk1_rsp_mask,
  output logic [6:0]  lk1_rsp_count,
  input  logic        lk2_req_valid,
  output logic        lk2_req_ready,
  input  logic [9:0]  lk2_req_group,
  input  logic        lk2_req_open,
  input  logic [5:0]  lk2_req_reduction,
  input  logic [1:0]  lk2_req_gen,
  output logic        lk2_rsp_valid,
  output logic [63:0] lk2_rsp_mask,
  output logic [6:0]  lk2_rsp_count,
  input  logic        lk3_req_valid,
  output logic        lk3_req_ready,
  input  logic [9:0]  lk3_req_group,
  input  logic        lk3_req_open,
  input  logic [5:0]  lk3_req_reduction,
  input  logic [1:0]  lk3_req_gen,
  output logic        lk3_rsp_valid,
  output logic [63:0] lk3_rsp_mask,
  output logic [6:0]  lk3_rsp_count,
  input  logic        red0_arr_valid,
  output logic        red0_arr_ready,
  input  logic [5:0]  red0_arr_reduction,
  input  logic [5:0]  red0_arr_peer,
  input  logic [1:0]  red0_arr_gen,
  input  logic        red1_arr_valid,
  output logic        red1_arr_ready,
  input  logic [5:0]  red1_arr_reduction,
  input  logic [5:0]  red1_arr_peer,
  input  logic [1:0]  red1_arr_gen,
  input  logic        red2_arr_valid,
  output logic        red2_arr_ready,
  input  logic [5:0]  red2_arr_reduction,
  input  logic [5:0]  red2_arr_peer,
  input  logic [1:0]  red2_arr_gen,
  input  logic        red3_arr_valid,
  output logic        red3_arr_ready,
  input  logic [5:0]  red3_arr_reduction,
  input  logic [5:0]  red3_arr_peer,
  input  logic [1:0]  red3_arr_gen,
  output logic        red_cls_valid,
  output logic [5:0]  red_cls_reduction,
  output logic        red_cls_status,
  output logic [1:0]  red_cls_gen,
  input  logic        upd_valid,
  input  logic        upd_decision,
  input  logic [5:0]  upd_peer,
  // The pruner needs no epochs
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  upd_epoch,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        upd_dead,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        irq
);

  // Lookup fields: gen 18:17, reduction 16:11, open 10, group 9:0
  localparam int LOOKUP_W = 19;
  // Arrival fields: gen 13:12, peer 11:6, reduction 5:0
  localparam int ARRIVAL_W = 14;

  logic [3:0]                lookup_valid;
  logic [3:0]                lookup_ready;
  logic [3:0][LOOKUP_W-1:0]  lookup_data;
  logic [3:0]                lookup_head_valid;
  logic [3:0][LOOKUP_W-1:0]  lookup_head;
  logic [3:0]                lookup_pop;
  logic [3:0][2:0]           head_bank;
  logic [3:0][6:0]           head_word;
  logic [3:0]                head_open;
  logic [3:0][5:0]           head_reduction;
  logic [3:0][1:0]           head_gen;
  logic [3:0]                arrival_in_valid;
  logic [3:0]                arrival_in_ready;
  logic [3:0][ARRIVAL_W-1:0] arrival_in_data;
  logic [3:0]                arrival_head_valid;
  logic [3:0][ARRIVAL_W-1:0] arrival_head;
  logic [3:0]                arrival_pop;
  logic [3:0][5:0]           arrival_reduction;
  logic [3:0][5:0]           arrival_peer;
  logic [3:0][1:0]           arrival_gen;
  logic                      clearing;
  logic                      group_request;
  logic                      group_write;
  logic [2:0]                group_bank;
  logic [6:0]                group_word;
  logic                      group_half;
  logic [63:0]               group_data;
  logic                      group_grant;
  logic [7:0]                bank_valid;
  logic [7:0]                bank_write;
  logic [7:0][6:0]           bank_word;
  logic                      bank_clear;
  logic [7:0][63:0]          bank_data;
  logic [3:0]                grant_valid;
  logic [3:0][2:0]           grant_bank;
  logic                      open_valid;
  logic [1:0]                open_port;
  logic [5:0]                open_reduction;
  logic [1:0]                open_gen;
  logic                      config_read_valid;
  logic [2:0]                config_read_bank;
  logic [3:0]                result_valid;
  logic [3:0]                result_east;
  logic [3:0][63:0]          result_west_data;
  logic [3:0][63:0]          result_east_data;
  logic                      return_valid;
  logic                      return_east;
  logic [31:0]               return_west_data;
  logic [31:0]               return_east_data;
  logic [63:0]               dead;
  logic                      sweep_start;
  logic                      sweep_valid;
  logic [5:0]                sweep_reduction;
  logic                      sweep_grant;
  logic                      sweep_started;
  logic [3:0][63:0]          pruned;
  logic [3:0]                response_valid;
  logic [3:0][63:0]          response_mask;
  logic [3:0][6:0]           response_count;
  logic [63:0]               open_flags;
  logic                      arrival_dropped;
  logic                      open_refused;

  assign scan_out = '0;

  // Gather the port pins
  assign lookup_valid[0] = lk0_req_valid;
  assign lookup_data[0] = {lk0_req_gen, lk0_req_reduction, lk0_req_open, lk0_req_group};
  assign lookup_valid[1] = lk1_req_valid;
  assign lookup_data[1] = {lk1_req_gen, lk1_req_reduction, lk1_req_open, lk1_req_group};
  assign lookup_valid[2] = lk2_req_valid;
  assign lookup_data[2] = {lk2_req_gen, lk2_req_reduction, lk2_req_open, lk2_req_group};
  assign lookup_valid[3] = lk3_req_valid;
  assign lookup_data[3] = {lk3_req_gen, lk3_req_reduction, lk3_req_open, lk3_req_group};

  assign arrival_in_valid[0] = red0_arr_valid;
  assign arrival_in_data[0] = {red0_arr_gen, red0_arr_peer, red0_arr_reduction};
  assign red0_arr_ready = arrival_in_ready[0];
  assign arrival_in_valid[1] = red1_arr_valid;
  assign arrival_in_data[1] = {red1_arr_gen, red1_arr_peer, red1_arr_reduction};
  assign red1_arr_ready = arrival_in_ready[1];
  assign arrival_in_valid[2] = red2_arr_valid;
  assign arrival_in_data[2] = {red2_arr_gen, red2_arr_peer, red2_arr_reduction};
  assign red2_arr_ready = arrival_in_ready[2];
  assign arrival_in_valid[3] = red3_arr_valid;
  assign arrival_in_data[3] = {red3_arr_gen, red3_arr_peer, red3_arr_reduction};
  assign red3_arr_ready = arrival_in_ready[3];

  assign lk0_req_ready = lookup_ready[0];
  assign lk0_rsp_valid = response_valid[0];
  assign lk0_rsp_mask = response_mask[0];
  assign lk0_rsp_count = response_count[0];
  assign lk1_req_ready = lookup_ready[1];
  assign lk1_rsp_valid = response_valid[1];
  assign lk1_rsp_mask = response_mask[1];
  assign lk1_rsp_count = response_count[1];
  assign lk2_req_ready = lookup_ready[2];
  assign lk2_rsp_valid = response_valid[2];
  assign lk2_rsp_mask = response_mask[2];
  assign lk2_rsp_count = response_count[2];
  assign lk3_req_ready = lookup_ready[3];
  assign lk3_rsp_valid = response_valid[3];
  assign lk3_rsp_mask = response_mask[3];
  assign lk3_rsp_count = response_count[3];

  // Queue the lookups
  for (genvar g = 0; g < 4; g++) begin : g_lookup
    plf_pruner_port_queue #(
      .WIDTH(LOOKUP_W)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .enable(!clearing),
      .in_valid(lookup_valid[g]),
      .in_ready(lookup_ready[g]),
      .in_data(lookup_data[g]),
      .head_valid(lookup_head_valid[g]),
      .head_data(lookup_head[g]),
      .pop(lookup_pop[g])
    );

    assign head_bank[g] = lookup_head[g][2:0];
    assign head_word[g] = lookup_head[g][9:3];
    assign head_open[g] = lookup_head[g][10];
    assign head_reduction[g] = lookup_head[g][16:11];
    assign head_gen[g] = lookup_head[g][18:17];
  end

  // Grant one access per bank and cycle
  plf_pruner_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(lookup_head_valid),
    .head_bank(head_bank),
    .head_word(head_word),
    .head_open(head_open),
    .head_reduction(head_reduction),
    .head_gen(head_gen),
    .pop(lookup_pop),
    .config_request(group_request),
    .config_write(group_write),
    .config_bank(group_bank),
    .config_word(group_word),
    .config_grant(group_grant),
    .clearing(clearing),
    .bank_valid(bank_valid),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_clear(bank_clear),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .open_valid(open_valid),
    .open_port(open_port),
    .open_reduction(open_reduction),
    .open_gen(open_gen),
    .config_read_valid(config_read_valid),
    .config_read_bank(config_read_bank)
  );

  // Group banks, west to east
  for (genvar b = 0; b < 8; b++) begin : g_bank
    plf_pruner_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .request(bank_valid[b]),
      .write(bank_write[b]),
      .clear(bank_clear),
      .word(bank_word[b]),
      .write_data(group_data),
      .read_data(bank_data[b])
    );
  end

  // Return every result eight cycles after its grant, which is ten cycles after
  // acceptance when no other port contends for the bank
  plf_pruner_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .config_read_valid(config_read_valid),
    .config_read_bank(config_read_bank),
    .config_half(group_half),
    .bank_data(bank_data),
    .result_valid(result_valid),
    .result_east(result_east),
    .result_west_data(result_west_data),
    .result_east_data(result_east_data),
    .config_valid(return_valid),
    .config_east(return_east),
    .config_west_data(return_west_data),
    .config_east_data(return_east_data)
  );

  // Keep the dead vector
  plf_pruner_shadow u_shadow (
    .clk(clk),
    .rst_n(rst_n),
    .update_valid(upd_valid),
    .update_decision(upd_decision),
    .update_peer(upd_peer),
    .update_dead(upd_dead),
    .dead(dead),
    .sweep_start(sweep_start)
  );

  // Prune and count each port's result
  for (genvar g = 0; g < 4; g++) begin : g_prune
    plf_pruner_prune u_prune (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .result_valid(result_valid[g]),
      .result_east(result_east[g]),
      .west_data(result_west_data[g]),
      .east_data(result_east_data[g]),
      .dead(dead),
      .pruned(pruned[g]),
      .response_valid(response_valid[g]),
      .response_mask(response_mask[g]),
      .response_count(response_count[g])
    );
  end

  // Queue the arrivals
  for (genvar g = 0; g < 4; g++) begin : g_arrival
    plf_pruner_port_queue #(
      .WIDTH(ARRIVAL_W)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .enable(!clearing),
      .in_valid(arrival_in_valid[g]),
      .in_ready(arrival_in_ready[g]),
      .in_data(arrival_in_data[g]),
      .head_valid(arrival_head_valid[g]),
      .head_data(arrival_head[g]),
      .pop(arrival_pop[g])
    );

    assign arrival_reduction[g] = arrival_head[g][5:0];
    assign arrival_peer[g] = arrival_head[g][11:6];
    assign arrival_gen[g] = arrival_head[g][13:12];
  end

  // Sweep the reductions after each fence
  plf_pruner_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .start(sweep_start),
    .grant(sweep_grant),
    .valid(sweep_valid),
    .reduction(sweep_reduction),
    .started(sweep_started)
  );

  // Track and close the reductions
  plf_pruner_reduction u_reduction (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .open_valid(open_valid),
    .open_port(open_port),
    .open_reduction(open_reduction),
    .open_gen(open_gen),
    .pruned(pruned),
    .arrival_valid(arrival_head_valid),
    .arrival_reduction(arrival_reduction),
    .arrival_peer(arrival_peer),
    .arrival_gen(arrival_gen),
    .arrival_pop(arrival_pop),
    .dead(dead),
    .sweep_valid(sweep_valid),
    .sweep_reduction(sweep_reduction),
    .sweep_grant(sweep_grant),
    .close_valid(red_cls_valid),
    .close_reduction(red_cls_reduction),
    .close_status(red_cls_status),
    .close_gen(red_cls_gen),
    .open_flags(open_flags),
    .arrival_dropped(arrival_dropped),
    .open_refused(open_refused)
  );

  // Configuration access and registers
  plf_pruner_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .irq(irq),
    .group_request(group_request),
    .group_write(group_write),
    .group_bank(group_bank),
    .group_word(group_word),
    .group_half(group_half),
    .group_data(group_data),
    .group_grant(group_grant),
    .return_valid(return_valid),
    .return_east(return_east),
    .return_west_data(return_west_data),
    .return_east_data(return_east_data),
    .arrival_dropped(arrival_dropped),
    .open_refused(open_refused),
    .sweep_started(sweep_started),
    .open_flags(open_flags)
  );

endmodule
