// Reduction tracking and close

module plf_pruner_reduction (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             open_valid,
  input  logic [1:0]       open_port,
  input  logic [5:0]       open_reduction,
  input  logic [1:0]       open_gen,
  input  logic [3:0][63:0] pruned,
  input  logic [3:0]       arrival_valid,
  input  logic [3:0][5:0]  arrival_reduction,
  input  logic [3:0][5:0]  arrival_peer,
  input  logic [3:0][1:0]  arrival_gen,
  output logic [3:0]       arrival_pop,
  input  logic [63:0]      dead,
  input  logic             sweep_valid,
  input  logic [5:0]       sweep_reduction,
  output logic             sweep_grant,
  output logic             close_valid,
  output logic [5:0]       close_reduction,
  output logic             close_status,
  output logic [1:0]       close_gen,
  output logic [63:0]      open_flags,
  output logic             arrival_dropped,
  output logic             open_refused
);

  typedef enum logic [1:0] {
    KIND_OPEN,
    KIND_ARRIVAL,
    KIND_SWEEP
  } kind_t;

  logic [2:0]       token_valid_q;
  logic [2:0][1:0]  token_port_q;
  logic [2:0][5:0]  token_reduction_q;
  logic [2:0][1:0]  token_gen_q;
  logic             select_open;
  logic             arrival_slot;
  logic [3:0]       arrival_pick;
  logic [1:0]       arrival_index;
  logic [1:0]       arrival_pointer_q;
  logic             select_valid;
  kind_t            select_kind;
  logic [5:0]       select_reduction;
  logic [5:0]       select_peer;
  logic [1:0]       select_gen;
  logic             read_valid_q;
  kind_t            read_kind_q;
  logic [5:0]       read_reduction_q;
  logic [5:0]       read_peer_q;
  logic [1:0]       read_gen_q;
  logic [1:0]       read_port_q;
  logic [63:0]      expected_read_data;
  logic [63:0]      arrived_read_data;
  logic             fetch_valid_q;
  kind_t            fetch_kind_q;
  logic [5:0]       fetch_reduction_q;
  logic [5:0]       fetch_peer_q;
  logic [1:0]       fetch_gen_q;
  logic [1:0]       fetch_port_q;
  logic             fetch_open;
  logic             fetch_clk;
  logic             mask_clk;
  logic [63:0]      expected_q;
  logic [63:0]      arrived_q;
  logic [63:0]      open_mask_q;
  logic             flag_open_q;
  logic [1:0]       flag_gen_q;
  logic             match_result;
  logic             match_older;
  logic             match_oldest;
  logic             from_result_q;
  logic             from_older_q;
  logic             from_oldest_q;
  logic             from_memory_q;
  logic             close_valid_q;
  kind_t            close_kind_q;
  logic [5:0]       close_reduction_q;
  logic [5:0]       close_peer_q;
  logic [1:0]       close_gen_q;
  logic             close_open;
  logic             close_arrival;
  logic             close_sweep;
  logic [63:0]      expected_now;
  logic [63:0]      arrived_now;
  logic             open_now;
  logic [1:0]       gen_now;
  logic [63:0]      peer_bit;
  logic             generation_match;
  logic             arrival_accept;
  logic [63:0]      missing;
  logic [63:0]      missing_dead;
  logic             all_arrived;
  logic             only_peer_missing;
  logic             dead_missing;
  logic             dead_missing_other;
  logic             peer_expected;
  logic             complete;
  logic             abort;
  logic             open_taken;
  logic             mask_empty;
  logic             mask_dead;
  logic             open_closes;
  logic             close_now;
  logic             result_clk;
  logic             result_valid_q;
  logic [5:0]       result_reduction_q;
  logic [63:0]      result_expected_q;
  logic [63:0]      result_arrived_q;
  logic             result_open_q;
  logic [1:0]       result_gen_q;
  logic             expected_write_q;
  logic             arrived_write_q;
  logic             older_clk;
  logic             older_valid_q;
  logic [5:0]       older_reduction_q;
  logic [63:0]      older_expected_q;
  logic [63:0]      older_arrived_q;
  logic             older_open_q;
  logic [1:0]       older_gen_q;
  logic             oldest_clk;
  logic [63:0]      oldest_expected_q;
  logic [63:0]      oldest_arrived_q;
  logic             oldest_open_q;
  logic [1:0]       oldest_gen_q;
  logic [63:0]      open_q;
  logic [63:0][1:0] gen_q;
  logic             closed_valid_q;
  logic [5:0]       closed_reduction_q;
  logic             closed_status_q;
  logic [1:0]       closed_gen_q;
  logic             dropped_q;
  logic             refused_q;

  // Hold the open until its pruned mask is ready for the close stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      token_valid_q <= '0;
    else
      token_valid_q <= {token_valid_q[1:0], open_valid};
  end

  always_ff @(posedge clk) begin
    token_port_q <= {token_port_q[1:0], open_port};
    token_reduction_q <= {token_reduction_q[1:0], open_reduction};
    token_gen_q <= {token_gen_q[1:0], open_gen};
  end

  // Select one pass per cycle, an open first, then the sweep, then an arrival
  assign select_open = token_valid_q[2];
  assign sweep_grant = !select_open & sweep_valid;
  assign arrival_slot = !select_open & !sweep_valid;

  plf_pruner_round_robin u_arrival_pick (
    .request(arrival_valid & {4{arrival_slot}}),
    .pointer(arrival_pointer_q),
    .grant(arrival_pick),
    .index(arrival_index)
  );

  assign arrival_pop = arrival_pick;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_pointer_q <= '0;
    else if (|arrival_pick)
      arrival_pointer_q <= arrival_index + 2'd1;
  end

  always_comb begin
    select_valid = 1'b1;
    select_kind = KIND_OPEN;
    select_reduction = token_reduction_q[2];
    select_gen = token_gen_q[2];
    select_peer = arrival_peer[arrival_index];
    if (!select_open) begin
      if (sweep_valid) begin
        select_kind = KIND_SWEEP;
        select_reduction = sweep_reduction;
      end else begin
        select_valid = |arrival_pick;
        select_kind = KIND_ARRIVAL;
        select_reduction = arrival_reduction[arrival_index];
        select_gen = arrival_gen[arrival_index];
      end
    end
  end

  // Read both masks for every pass
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= select_valid;
  end

  always_ff @(posedge clk) begin
    read_kind_q <= select_kind;
    read_reduction_q <= select_reduction;
    read_peer_q <= select_peer;
    read_gen_q <= select_gen;
    read_port_q <= token_port_q[2];
  end

  plf_reduction_rf u_expected (
    .clk(clk),
    .read(read_valid_q),
    .read_addr(read_reduction_q),
    .read_data(expected_read_data),
    .write(expected_write_q),
    .write_addr(result_reduction_q),
    .write_data(result_expected_q),
    .write_mask({64{1'b1}})
  );

  plf_reduction_rf u_arrived (
    .clk(clk),
    .read(read_valid_q),
    .read_addr(read_reduction_q),
    .read_data(arrived_read_data),
    .write(arrived_write_q),
    .write_addr(result_reduction_q),
    .write_data(result_arrived_q),
    .write_mask({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid_q <= 1'b0;
    else
      fetch_valid_q <= read_valid_q;
  end

  always_ff @(posedge clk) begin
    fetch_kind_q <= read_kind_q;
    fetch_reduction_q <= read_reduction_q;
    fetch_peer_q <= read_peer_q;
    fetch_gen_q <= read_gen_q;
    fetch_port_q <= read_port_q;
  end

  // Register the masks and flags as read
  plf_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch_valid_q),
    .scan_mode(scan_mode),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    expected_q <= expected_read_data;
    arrived_q <= arrived_read_data;
    flag_open_q <= open_q[fetch_reduction_q];
    flag_gen_q <= gen_q[fetch_reduction_q];
  end

  assign fetch_open = fetch_valid_q & (fetch_kind_q == KIND_OPEN);

  plf_clock_gate u_mask_gate (
    .clk(clk),
    .enable(fetch_open),
    .scan_mode(scan_mode),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    open_mask_q <= pruned[fetch_port_q];
  end

  // The register files are written two cycles after the close stage, so a read
  // misses the results of the three passes ahead of it. Take the youngest match.
  assign match_result = close_valid_q & (close_reduction_q == fetch_reduction_q);
  assign match_older = result_valid_q & (result_reduction_q == fetch_reduction_q);
  assign match_oldest = older_valid_q & (older_reduction_q == fetch_reduction_q);

  always_ff @(posedge fetch_clk) begin
    from_result_q <= match_result;
    from_older_q <= !match_result & match_older;
    from_oldest_q <= !match_result & !match_older & match_oldest;
    from_memory_q <= !match_result & !match_older & !match_oldest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      close_valid_q <= 1'b0;
    else
      close_valid_q <= fetch_valid_q;
  end

  always_ff @(posedge clk) begin
    close_kind_q <= fetch_kind_q;
    close_reduction_q <= fetch_reduction_q;
    close_peer_q <= fetch_peer_q;
    close_gen_q <= fetch_gen_q;
  end

  assign close_open = close_valid_q & (close_kind_q == KIND_OPEN);
  assign close_arrival = close_valid_q & (close_kind_q == KIND_ARRIVAL);
  assign close_sweep = close_valid_q & (close_kind_q == KIND_SWEEP);

  // Form the current state of the reduction
  assign expected_now = ({64{from_memory_q}} & expected_q) | ({64{from_result_q}} & result_expected_q)
                      | ({64{from_older_q}} & older_expected_q) | ({64{from_oldest_q}} & oldest_expected_q);
  assign arrived_now = ({64{from_memory_q}} & arrived_q) | ({64{from_result_q}} & result_arrived_q)
                     | ({64{from_older_q}} & older_arrived_q) | ({64{from_oldest_q}} & oldest_arrived_q);
  assign open_now = (from_memory_q & flag_open_q) | (from_result_q & result_open_q)
                  | (from_older_q & older_open_q) | (from_oldest_q & oldest_open_q);
  assign gen_now = ({2{from_memory_q}} & flag_gen_q) | ({2{from_result_q}} & result_gen_q)
                 | ({2{from_older_q}} & older_gen_q) | ({2{from_oldest_q}} & oldest_gen_q);

  // Test the close rules with and without the arriving peer
  assign peer_bit = 64'd1 << close_peer_q;
  assign generation_match = open_now & (gen_now == close_gen_q);
  assign arrival_accept = close_arrival & generation_match;
  assign missing = expected_now & ~arrived_now;
  assign missing_dead = missing & dead;
  assign all_arrived = ~|missing;
  assign only_peer_missing = ~|(missing & ~peer_bit);
  assign dead_missing = |missing_dead;
  assign dead_missing_other = |(missing_dead & ~peer_bit);
  assign peer_expected = |(expected_now & peer_bit);
  assign complete = all_arrived | (arrival_accept & only_peer_missing);
  assign abort = arrival_accept ? dead_missing_other : dead_missing;

  // Test an open against its own pruned mask
  assign open_taken = close_open & !open_now;
  assign mask_empty = ~|open_mask_q;
  assign mask_dead = |(open_mask_q & dead);
  assign open_closes = mask_empty | mask_dead;

  assign close_now = open_taken ? open_closes : ((close_arrival | close_sweep) & open_now & (complete | abort));

  // Register the new state, which also feeds the write ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      expected_write_q <= 1'b0;
      arrived_write_q <= 1'b0;
    end else begin
      result_valid_q <= close_valid_q;
      expected_write_q <= open_taken;
      arrived_write_q <= open_taken | arrival_accept;
    end
  end

  plf_clock_gate u_result_gate (
    .clk(clk),
    .enable(close_valid_q),
    .scan_mode(scan_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_reduction_q <= close_reduction_q;
    result_expected_q <= open_taken ? open_mask_q : expected_now;
    result_arrived_q <= open_taken ? '0 : (arrived_now | (peer_bit & expected_now & {64{arrival_accept}}));
    result_open_q <= open_taken ? !open_closes : (open_now & !close_now);
    result_gen_q <= open_taken ? close_gen_q : gen_now;
  end

  // Update the flags a cycle after the close stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      open_q <= '0;
    else if (result_valid_q)
      open_q[result_reduction_q] <= result_open_q;
  end

  always_ff @(posedge clk) begin
    if (result_valid_q)
      gen_q[result_reduction_q] <= result_gen_q;
  end

  assign open_flags = open_q;

  // Keep two older results for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n)
      older_valid_q <= 1'b0;
    else
      older_valid_q <= result_valid_q;
  end

  plf_clock_gate u_older_gate (
    .clk(clk),
    .enable(result_valid_q),
    .scan_mode(scan_mode),
    .gated_clk(older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_reduction_q <= result_reduction_q;
    older_expected_q <= result_expected_q;
    older_arrived_q <= result_arrived_q;
    older_open_q <= result_open_q;
    older_gen_q <= result_gen_q;
  end

  plf_clock_gate u_oldest_gate (
    .clk(clk),
    .enable(older_valid_q),
    .scan_mode(scan_mode),
    .gated_clk(oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest_expected_q <= older_expected_q;
    oldest_arrived_q <= older_arrived_q;
    oldest_open_q <= older_open_q;
    oldest_gen_q <= older_gen_q;
  end

  // Drive the close from flops
  always_ff @(posedge clk) begin
    if (!rst_n)
      closed_valid_q <= 1'b0;
    else
      closed_valid_q <= close_now;
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      closed_reduction_q <= close_reduction_q;
      closed_status_q <= close_open | !complete;
      closed_gen_q <= close_open ? close_gen_q : gen_now;
    end
  end

  assign close_valid = closed_valid_q;
  assign close_reduction = closed_reduction_q;
  assign close_status = closed_status_q;
  assign close_gen = closed_gen_q;

  // Report dropped arrivals and refused opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      dropped_q <= close_arrival & !(arrival_accept & peer_expected);
      refused_q <= close_open & open_now;
    end
  end

  assign arrival_dropped = dropped_q;
  assign open_refused = refused_q;

endmodule
