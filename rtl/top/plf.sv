// Peer-loss fence unit top

module plf
  import plf_pkg::*;
(
  // Port groups, north
  input  logic               pg0_req_valid,
  output logic               pg0_req_ready,
  input  logic [REQ_W-1:0]   pg0_req_hdr,
  output logic               pg0_rsp_valid,
  input  logic               pg0_rsp_ready,
  output logic [RSP_W-1:0]   pg0_rsp_hdr,
  input  logic               pg1_req_valid,
  output logic               pg1_req_ready,
  input  logic [REQ_W-1:0]   pg1_req_hdr,
  output logic               pg1_rsp_valid,
  input  logic               pg1_rsp_ready,
  output logic [RSP_W-1:0]   pg1_rsp_hdr,
  input  logic               pg2_req_valid,
  output logic               pg2_req_ready,
  input  logic [REQ_W-1:0]   pg2_req_hdr,
  output logic               pg2_rsp_valid,
  input  logic               pg2_rsp_ready,
  output logic [RSP_W-1:0]   pg2_rsp_hdr,
  input  logic               pg3_req_valid,
  output logic               pg3_req_ready,
  input  logic [REQ_W-1:0]   pg3_req_hdr,
  output logic               pg3_rsp_valid,
  input  logic               pg3_rsp_ready,
  output logic [RSP_W-1:0]   pg3_rsp_hdr,
  input  logic [15:0]        link_up,
  input  logic               hb0_valid,
  input  logic [PEER_W-1:0]  hb0_peer,
  input  logic               hb1_valid,
  input  logic [PEER_W-1:0]  hb1_peer,
  input  logic               hb2_valid,
  input  logic [PEER_W-1:0]  hb2_peer,
  input  logic               hb3_valid,
  input  logic [PEER_W-1:0]  hb3_peer,

  // Crossbar, south
  output logic               xb0_req_valid,
  input  logic               xb0_req_ready,
  output logic [REQ_W-1:0]   xb0_req_hdr,
  input  logic               xb0_rsp_valid,
  output logic               xb0_rsp_ready,
  input  logic [RSP_W-1:0]   xb0_rsp_hdr,
  output logic               xb1_req_valid,
  input  logic               xb1_req_ready,
  output logic [REQ_W-1:0]   xb1_req_hdr,
  input  logic               xb1_rsp_valid,
  output logic               xb1_rsp_ready,
  input  logic [RSP_W-1:0]   xb1_rsp_hdr,
  output logic               xb2_req_valid,
  input  logic               xb2_req_ready,
  output logic [REQ_W-1:0]   xb2_req_hdr,
  input  logic               xb2_rsp_valid,
  output logic               xb2_rsp_ready,
  input  logic [RSP_W-1:0]   xb2_rsp_hdr,
  output logic               xb3_req_valid,
  input  logic               xb3_req_ready,
  output logic [REQ_W-1:0]   xb3_req_hdr,
  input  logic               xb3_rsp_valid,
  output logic               xb3_rsp_ready,
  input  logic [RSP_W-1:0]   xb3_rsp_hdr,

  // Group lookups and reductions, south
  input  logic               lk0_req_valid,
  output logic               lk0_req_ready,
  input  logic [9:0]         lk0_req_group,
  input  logic               lk0_req_open,
  input  logic [5:0]         lk0_req_reduction,
  input  logic [1:0]         lk0_req_gen,
  output logic               lk0_rsp_valid,
  output logic [63:0]        lk0_rsp_mask,
  output logic [6:0]         lk0_rsp_count,
  input  logic               lk1_req_valid,
  output logic               lk1_req_ready,
  input  logic [9:0]         lk1_req_group,
  input  logic               lk1_req_open,
  input  logic [5:0]         lk1_req_reduction,
  input  logic [1:0]         lk1_req_gen,
  output logic               lk1_rsp_valid,
  output logic [63:0]        lk1_rsp_mask,
  output logic [6:0]         lk1_rsp_count,
  input  logic               lk2_req_valid,
  output logic               lk2_req_ready,
  input  logic [9:0]         lk2_req_group,
  input  logic               lk2_req_open,
  input  logic [5:0]         lk2_req_reduction,
  input  logic [1:0]         lk2_req_gen,
  output logic               lk2_rsp_valid,
  output logic [63:0]        lk2_rsp_mask,
  output logic [6:0]         lk2_rsp_count,
  input  logic               lk3_req_valid,
  output logic               lk3_req_ready,
  input  logic [9:0]         lk3_req_group,
  input  logic               lk3_req_open,
  input  logic [5:0]         lk3_req_reduction,
  input  logic [1:0]         lk3_req_gen,
  output logic               lk3_rsp_valid,
  output logic [63:0]        lk3_rsp_mask,
  output logic [6:0]         lk3_rsp_count,
  input  logic               red0_arr_valid,
  output logic               red0_arr_ready,
  input  logic [5:0]         red0_arr_reduction,
  input  logic [PEER_W-1:0]  red0_arr_peer,
  input  logic [1:0]         red0_arr_gen,
  input  logic               red1_arr_valid,
  output logic               red1_arr_ready,
  input  logic [5:0]         red1_arr_reduction,
  input  logic [PEER_W-1:0]  red1_arr_peer,
  input  logic [1:0]         red1_arr_gen,
  input  logic               red2_arr_valid,
  output logic               red2_arr_ready,
  input  logic [5:0]         red2_arr_reduction,
  input  logic [PEER_W-1:0]  red2_arr_peer,
  input  logic [1:0]         red2_arr_gen,
  input  logic               red3_arr_valid,
  output logic               red3_arr_ready,
  input  logic [5:0]         red3_arr_reduction,
  input  logic [PEER_W-1:0]  red3_arr_peer,
  input  logic [1:0]         red3_arr_gen,
  output logic               red_cls_valid,
  output logic [5:0]         red_cls_reduction,
  output logic               red_cls_status,
  output logic [1:0]         red_cls_gen,

  // Management, west. Address bits 31:16, htrans[0], the burst and the
  // protection have no load, and scan_in[8] feeds the reference chain,
  // which is stitched after synthesis.
  input  logic               ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [2:0]         ahb_hburst,
  input  logic [3:0]         ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic               mgmt_irq,

  // Scan, clocks and resets
  input  logic               scan_en,
  input  logic               scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]         scan_out,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ref_clk,
  input  logic               ref_rst_n
);

  localparam int PARTITIONS = GROUPS + 1;
  localparam int PRUNER = GROUPS;

  logic                              fabric_rst_n;
  logic                              reference_rst_n;
  logic                              tick_level;
  logic                              tick;
  logic [GROUPS-1:0]                 hb_valid;
  logic [GROUPS-1:0][PEER_W-1:0]     hb_peer;
  logic [15:0]                       link_state;
  logic [PEERS-1:0]                  timeout_flag;
  logic [PEERS-1:0]                  link_flag;
  logic [PEERS-1:0]                  quiet_met;
  logic                              revive_pending;
  logic [PEERS-1:0]                  dead;
  logic [PEERS-1:0][EPOCH_W-1:0]     epoch;
  logic [PEERS-1:0]                  counter_clear;
  logic                              death_decided;
  logic                              revive_refused;
  logic [PEER_W-1:0]                 refused_peer;
  logic                              word_valid;
  logic                              word_decision;
  logic [PEER_W-1:0]                 word_peer;
  logic [EPOCH_W-1:0]                word_epoch;
  logic                              word_dead;
  logic                              holdoff;
  logic [15:0]                       ticks;
  logic [15:0]                       timeout;
  logic [15:0]                       quiet;
  logic [PEERS-1:0]                  monitor;
  logic [PEERS-1:0][3:0]             home;
  logic                              fence_valid;
  logic [PEER_W-1:0]                 fence_peer;
  logic                              revive_valid;
  logic [PEER_W-1:0]                 revive_peer_command;
  logic [4:0]                        read_index;
  logic [31:0]                       read_data;
  logic                              write_valid;
  logic [4:0]                        write_index;
  logic [31:0]                       write_data;
  logic                              request_valid;
  logic [GROUPS:0]                   request_target;
  logic                              request_write;
  logic [11:0]                       request_addr;
  logic [31:0]                       request_wdata;
  logic                              response_valid;
  logic [31:0]                       response_rdata;
  logic [GROUPS:0]                   partition_irq_return;
  logic [GROUPS:0]                   partition_rst_n;
  logic [GROUPS:0]                   upd_valid;
  logic [GROUPS:0]                   upd_decision;
  logic [GROUPS:0][PEER_W-1:0]       upd_peer;
  logic [GROUPS:0][EPOCH_W-1:0]      upd_epoch;
  logic [GROUPS:0]                   upd_dead;
  logic [GROUPS-1:0]                 slice_holdoff;
  logic [GROUPS-1:0][PEER_W-1:0]     drain_peer;
  logic [GROUPS-1:0]                 drain_busy;
  logic [GROUPS-1:0][PEER_W-1:0]     drain_peer_return;
  logic [GROUPS-1:0]                 drain_busy_return;
  logic [GROUPS:0]                   cfg_valid;
  logic [GROUPS:0]                   cfg_write;
  logic [GROUPS:0][11:0]             cfg_addr;
  logic [GROUPS:0][31:0]             cfg_wdata;
  logic [GROUPS:0]                   cfg_done;
  logic [GROUPS:0][31:0]             cfg_rdata;
  logic [GROUPS:0]                   partition_irq;
  logic [GROUPS:0][SCAN_CHAINS-1:0]  chain_in;
  logic [GROUPS:0][SCAN_CHAINS-1:0]  chain_out;

  // Synchronize the resets in their own domains
  plf_reset_sync u_fabric_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(fabric_rst_n)
  );

  plf_reset_sync u_reference_reset (
    .clk(ref_clk),
    .rst_n_in(ref_rst_n),
    .rst_n_out(reference_rst_n)
  );

  // Make the tick and bring it into the fabric domain
  plf_timebase u_timebase (
    .ref_clk(ref_clk),
    .ref_rst_n(reference_rst_n),
    .tick_level(tick_level)
  );

  plf_tick_sync u_tick_sync (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .tick_level(tick_level),
    .tick(tick)
  );

  // Capture heartbeat and link events under each port group
  plf_event_capture u_events0 (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .hb_valid(hb0_valid),
    .hb_peer(hb0_peer),
    .link_up(link_up[3:0]),
    .hb_valid_out(hb_valid[0]),
    .hb_peer_out(hb_peer[0]),
    .link_up_out(link_state[3:0])
  );

  plf_event_capture u_events1 (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .hb_valid(hb1_valid),
    .hb_peer(hb1_peer),
    .link_up(link_up[7:4]),
    .hb_valid_out(hb_valid[1]),
    .hb_peer_out(hb_peer[1]),
    .link_up_out(link_state[7:4])
  );

  plf_event_capture u_events2 (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .hb_valid(hb2_valid),
    .hb_peer(hb2_peer),
    .link_up(link_up[11:8]),
    .hb_valid_out(hb_valid[2]),
    .hb_peer_out(hb_peer[2]),
    .link_up_out(link_state[11:8])
  );

  plf_event_capture u_events3 (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .hb_valid(hb3_valid),
    .hb_peer(hb3_peer),
    .link_up(link_up[15:12]),
    .hb_valid_out(hb_valid[3]),
    .hb_peer_out(hb_peer[3]),
    .link_up_out(link_state[15:12])
  );

  // Watch the peers
  plf_liveness u_liveness (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .tick(tick),
    .hb_valid(hb_valid),
    .hb_peer(hb_peer),
    .link_up(link_state),
    .monitor(monitor),
    .home(home),
    .timeout(timeout),
    .dead(dead),
    .counter_clear(counter_clear),
    .quiet(quiet),
    .timeout_flag(timeout_flag),
    .link_flag(link_flag),
    .quiet_met(quiet_met)
  );

  // Decide deaths and revives
  plf_sequencer u_sequencer (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .timeout_flag(timeout_flag),
    .link_flag(link_flag),
    .fence_valid(fence_valid),
    .fence_peer(fence_peer),
    .revive_valid(revive_valid),
    .revive_peer_in(revive_peer_command),
    .quiet_met(quiet_met),
    .drain_peer(drain_peer_return),
    .drain_busy(drain_busy_return),
    .revive_pending(revive_pending),
    .dead(dead),
    .epoch(epoch),
    .counter_clear(counter_clear),
    .death_decided(death_decided),
    .revive_refused(revive_refused),
    .refused_peer(refused_peer),
    .word_valid(word_valid),
    .word_decision(word_decision),
    .word_peer(word_peer),
    .word_epoch(word_epoch),
    .word_dead(word_dead)
  );

  // Hold the slices off after a fabric reset
  plf_holdoff u_holdoff (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .tick(tick),
    .quiet(quiet),
    .holdoff(holdoff),
    .ticks(ticks)
  );

  // Broadcast the update word, the reset and the hold-off
  plf_spine u_spine (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .word_valid(word_valid),
    .word_decision(word_decision),
    .word_peer(word_peer),
    .word_epoch(word_epoch),
    .word_dead(word_dead),
    .holdoff(holdoff),
    .drain_peer(drain_peer),
    .drain_busy(drain_busy),
    .partition_rst_n(partition_rst_n),
    .upd_valid(upd_valid),
    .upd_decision(upd_decision),
    .upd_peer(upd_peer),
    .upd_epoch(upd_epoch),
    .upd_dead(upd_dead),
    .slice_holdoff(slice_holdoff),
    .drain_peer_out(drain_peer_return),
    .drain_busy_out(drain_busy_return)
  );

  // Serve AHB-Lite
  plf_ahb_slave u_ahb_slave (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[15:0]),
    .ahb_transfer(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .read_index(read_index),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .request_valid(request_valid),
    .request_target(request_target),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata)
  );

  plf_registers u_registers (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .read_index(read_index),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .dead(dead),
    .epoch(epoch),
    .revive_pending(revive_pending),
    .death_decided(death_decided),
    .revive_refused(revive_refused),
    .refused_peer(refused_peer),
    .partition_irq(partition_irq_return),
    .holdoff(holdoff),
    .ticks(ticks),
    .timeout(timeout),
    .quiet(quiet),
    .monitor(monitor),
    .home(home),
    .fence_valid(fence_valid),
    .fence_peer(fence_peer),
    .revive_valid(revive_valid),
    .revive_peer(revive_peer_command),
    .mgmt_irq(mgmt_irq)
  );

  // Reach the partitions' registers and memories
  plf_config_bus u_config_bus (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .request_valid(request_valid),
    .request_target(request_target),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .irq(partition_irq),
    .irq_out(partition_irq_return)
  );

  // Chain the partitions in row order on every fabric scan chain
  assign chain_in[0] = scan_in[SCAN_CHAINS-1:0];

  for (genvar part = 1; part < PARTITIONS; part++) begin : g_chain
    assign chain_in[part] = chain_out[part-1];
  end

  assign scan_out[SCAN_CHAINS-1:0] = chain_out[PRUNER];
  assign scan_out[SCAN_CHAINS] = 1'b0;

  // Place one slice under each port group
  plf_slice u_slice0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain_in[0]),
    .scan_out(chain_out[0]),
    .pg_req_valid(pg0_req_valid),
    .pg_req_ready(pg0_req_ready),
    .pg_req_hdr(pg0_req_hdr),
    .pg_rsp_valid(pg0_rsp_valid),
    .pg_rsp_ready(pg0_rsp_ready),
    .pg_rsp_hdr(pg0_rsp_hdr),
    .xb_req_valid(xb0_req_valid),
    .xb_req_ready(xb0_req_ready),
    .xb_req_hdr(xb0_req_hdr),
    .xb_rsp_valid(xb0_rsp_valid),
    .xb_rsp_ready(xb0_rsp_ready),
    .xb_rsp_hdr(xb0_rsp_hdr),
    .upd_valid(upd_valid[0]),
    .upd_decision(upd_decision[0]),
    .upd_peer(upd_peer[0]),
    .upd_epoch(upd_epoch[0]),
    .upd_dead(upd_dead[0]),
    .holdoff(slice_holdoff[0]),
    .drain_peer(drain_peer[0]),
    .drain_busy(drain_busy[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_done(cfg_done[0]),
    .cfg_rdata(cfg_rdata[0]),
    .irq(partition_irq[0])
  );

  plf_slice u_slice1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain_in[1]),
    .scan_out(chain_out[1]),
    .pg_req_valid(pg1_req_valid),
    .pg_req_ready(pg1_req_ready),
    .pg_req_hdr(pg1_req_hdr),
    .pg_rsp_valid(pg1_rsp_valid),
    .pg_rsp_ready(pg1_rsp_ready),
    .pg_rsp_hdr(pg1_rsp_hdr),
    .xb_req_valid(xb1_req_valid),
    .xb_req_ready(xb1_req_ready),
    .xb_req_hdr(xb1_req_hdr),
    .xb_rsp_valid(xb1_rsp_valid),
    .xb_rsp_ready(xb1_rsp_ready),
    .xb_rsp_hdr(xb1_rsp_hdr),
    .upd_valid(upd_valid[1]),
    .upd_decision(upd_decision[1]),
    .upd_peer(upd_peer[1]),
    .upd_epoch(upd_epoch[1]),
    .upd_dead(upd_dead[1]),
    .holdoff(slice_holdoff[1]),
    .drain_peer(drain_peer[1]),
    .drain_busy(drain_busy[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_done(cfg_done[1]),
    .cfg_rdata(cfg_rdata[1]),
    .irq(partition_irq[1])
  );

  plf_slice u_slice2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain_in[2]),
    .scan_out(chain_out[2]),
    .pg_req_valid(pg2_req_valid),
    .pg_req_ready(pg2_req_ready),
    .pg_req_hdr(pg2_req_hdr),
    .pg_rsp_valid(pg2_rsp_valid),
    .pg_rsp_ready(pg2_rsp_ready),
    .pg_rsp_hdr(pg2_rsp_hdr),
    .xb_req_valid(xb2_req_valid),
    .xb_req_ready(xb2_req_ready),
    .xb_req_hdr(xb2_req_hdr),
    .xb_rsp_valid(xb2_rsp_valid),
    .xb_rsp_ready(xb2_rsp_ready),
    .xb_rsp_hdr(xb2_rsp_hdr),
    .upd_valid(upd_valid[2]),
    .upd_decision(upd_decision[2]),
    .upd_peer(upd_peer[2]),
    .upd_epoch(upd_epoch[2]),
    .upd_dead(upd_dead[2]),
    .holdoff(slice_holdoff[2]),
    .drain_peer(drain_peer[2]),
    .drain_busy(drain_busy[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_done(cfg_done[2]),
    .cfg_rdata(cfg_rdata[2]),
    .irq(partition_irq[2])
  );

  plf_slice u_slice3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain_in[3]),
    .scan_out(chain_out[3]),
    .pg_req_valid(pg3_req_valid),
    .pg_req_ready(pg3_req_ready),
    .pg_req_hdr(pg3_req_hdr),
    .pg_rsp_valid(pg3_rsp_valid),
    .pg_rsp_ready(pg3_rsp_ready),
    .pg_rsp_hdr(pg3_rsp_hdr),
    .xb_req_valid(xb3_req_valid),
    .xb_req_ready(xb3_req_ready),
    .xb_req_hdr(xb3_req_hdr),
    .xb_rsp_valid(xb3_rsp_valid),
    .xb_rsp_ready(xb3_rsp_ready),
    .xb_rsp_hdr(xb3_rsp_hdr),
    .upd_valid(upd_valid[3]),
    .upd_decision(upd_decision[3]),
    .upd_peer(upd_peer[3]),
    .upd_epoch(upd_epoch[3]),
    .upd_dead(upd_dead[3]),
    .holdoff(slice_holdoff[3]),
    .drain_peer(drain_peer[3]),
    .drain_busy(drain_busy[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_done(cfg_done[3]),
    .cfg_rdata(cfg_rdata[3]),
    .irq(partition_irq[3])
  );

  // Place the group pruner along the south edge
  plf_pruner u_pruner (
    .clk(clk),
    .rst_n(partition_rst_n[PRUNER]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain_in[PRUNER]),
    .scan_out(chain_out[PRUNER]),
    .lk0_req_valid(lk0_req_valid),
    .lk0_req_ready(lk0_req_ready),
    .lk0_req_group(lk0_req_group),
    .lk0_req_open(lk0_req_open),
    .lk0_req_reduction(lk0_req_reduction),
    .lk0_req_gen(lk0_req_gen),
    .lk0_rsp_valid(lk0_rsp_valid),
    .lk0_rsp_mask(lk0_rsp_mask),
    .lk0_rsp_count(lk0_rsp_count),
    .lk1_req_valid(lk1_req_valid),
    .lk1_req_ready(lk1_req_ready),
    .lk1_req_group(lk1_req_group),
    .lk1_req_open(lk1_req_open),
    .lk1_req_reduction(lk1_req_reduction),
    .lk1_req_gen(lk1_req_gen),
    .lk1_rsp_valid(lk1_rsp_valid),
    .lk1_rsp_mask(lk1_rsp_mask),
    .lk1_rsp_count(lk1_rsp_count),
    .lk2_req_valid(lk2_req_valid),
    .lk2_req_ready(lk2_req_ready),
    .lk2_req_group(lk2_req_group),
    .lk2_req_open(lk2_req_open),
    .lk2_req_reduction(lk2_req_reduction),
    .lk2_req_gen(lk2_req_gen),
    .lk2_rsp_valid(lk2_rsp_valid),
    .lk2_rsp_mask(lk2_rsp_mask),
    .lk2_rsp_count(lk2_rsp_count),
    .lk3_req_valid(lk3_req_valid),
    .lk3_req_ready(lk3_req_ready),
    .lk3_req_group(lk3_req_group),
    .lk3_req_open(lk3_req_open),
    .lk3_req_reduction(lk3_req_reduction),
    .lk3_req_gen(lk3_req_gen),
    .lk3_rsp_valid(lk3_rsp_valid),
    .lk3_rsp_mask(lk3_rsp_mask),
    .lk3_rsp_count(lk3_rsp_count),
    .red0_arr_valid(red0_arr_valid),
    .red0_arr_ready(red0_arr_ready),
    .red0_arr_reduction(red0_arr_reduction),
    .red0_arr_peer(red0_arr_peer),
    .red0_arr_gen(red0_arr_gen),
    .red1_arr_valid(red1_arr_valid),
    .red1_arr_ready(red1_arr_ready),
    .red1_arr_reduction(red1_arr_reduction),
    .red1_arr_peer(red1_arr_peer),
    .red1_arr_gen(red1_arr_gen),
    .red2_arr_valid(red2_arr_valid),
    .red2_arr_ready(red2_arr_ready),
    .red2_arr_reduction(red2_arr_reduction),
    .red2_arr_peer(red2_arr_peer),
    .red2_arr_gen(red2_arr_gen),
    .red3_arr_valid(red3_arr_valid),
    .red3_arr_ready(red3_arr_ready),
    .red3_arr_reduction(red3_arr_reduction),
    .red3_arr_peer(red3_arr_peer),
    .red3_arr_gen(red3_arr_gen),
    .red_cls_valid(red_cls_valid),
    .red_cls_reduction(red_cls_reduction),
    .red_cls_status(red_cls_status),
    .red_cls_gen(red_cls_gen),
    .upd_valid(upd_valid[PRUNER]),
    .upd_decision(upd_decision[PRUNER]),
    .upd_peer(upd_peer[PRUNER]),
    .upd_epoch(upd_epoch[PRUNER]),
    .upd_dead(upd_dead[PRUNER]),
    .cfg_valid(cfg_valid[PRUNER]),
    .cfg_write(cfg_write[PRUNER]),
    .cfg_addr(cfg_addr[PRUNER]),
    .cfg_wdata(cfg_wdata[PRUNER]),
    .cfg_done(cfg_done[PRUNER]),
    .cfg_rdata(cfg_rdata[PRUNER]),
    .irq(partition_irq[PRUNER])
  );

endmodule
