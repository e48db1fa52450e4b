// Liveness monitor

module plf_liveness
  import plf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_mode,
  input  logic                            tick,
  input  logic [GROUPS-1:0]               hb_valid,
  input  logic [GROUPS-1:0][PEER_W-1:0]   hb_peer,
  input  logic [15:0]                     link_up,
  input  logic [PEERS-1:0]                monitor,
  input  logic [PEERS-1:0][3:0]           home,
  input  logic [15:0]                     timeout,
  input  logic [PEERS-1:0]                dead,
  input  logic [PEERS-1:0]                counter_clear,
  input  logic [15:0]                     quiet,
  output logic [PEERS-1:0]                timeout_flag,
  output logic [PEERS-1:0]                link_flag,
  output logic [PEERS-1:0]                quiet_met
);

  localparam int BANK_PEERS = 8;
  localparam int BANKS = PEERS / BANK_PEERS;

  logic [PEERS-1:0]       heartbeat;
  logic [PEERS-1:0][15:0] count;
  logic                   threshold_is_quiet;
  logic [16:0]            threshold;
  logic [PEERS-1:0]       reached;

  // Merge the four heartbeat events
  always_comb begin
    heartbeat = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int peer = 0; peer < PEERS; peer++) begin
        if (hb_valid[group] && hb_peer[group] == PEER_W'(peer)) begin
          heartbeat[peer] = 1'b1;
        end
      end
    end
  end

  // Count ticks in banks of eight peers, each behind its own clock gate
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_rst_n;
    logic bank_enable;
    logic bank_clk;

    // Copy the reset next to the bank to cut its fanout, kept apart from
    // the other copies
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n <= rst_n;
    end

    assign bank_enable = ~bank_rst_n
                       | tick
                       | (|heartbeat[bank*BANK_PEERS +: BANK_PEERS])
                       | (|counter_clear[bank*BANK_PEERS +: BANK_PEERS]);

    plf_clock_gate u_gate (
      .clk(clk),
      .enable(bank_enable),
      .scan_mode(scan_mode),
      .gated_clk(bank_clk)
    );

    logic [BANK_PEERS-1:0][15:0] bank_count;

    for (genvar slot = 0; slot < BANK_PEERS; slot++) begin : g_peer
      localparam int PEER = bank * BANK_PEERS + slot;

      // Clear on a decision or a heartbeat, hold a live unmonitored peer at
      // zero, and count ticks of a monitored or dead peer
      always_ff @(posedge bank_clk) begin
        if (!bank_rst_n || counter_clear[PEER]) begin
          bank_count[slot] <= '0;
        end else if (heartbeat[PEER] && !dead[PEER]) begin
          bank_count[slot] <= '0;
        end else if (tick && !dead[PEER] && !monitor[PEER]) begin
          bank_count[slot] <= '0;
        end else if (tick && bank_count[slot] != 16'hFFFF) begin
          bank_count[slot] <= bank_count[slot] + 1'b1;
        end
      end
    end

    assign count[bank*BANK_PEERS +: BANK_PEERS] = bank_count;
  end

  // Share each peer's comparator between the timeout and the quiet time in
  // alternate cycles, so each flag is refreshed every other cycle. A live
  // peer needs only the timeout and a dead one only the quiet time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_is_quiet <= 1'b0;
      threshold <= {1'b0, timeout};
    end else begin
      threshold_is_quiet <= ~threshold_is_quiet;
      if (threshold_is_quiet) begin
        threshold <= {1'b0, timeout};
      end else begin
        threshold <= {1'b0, quiet} + 1'b1;
      end
    end
  end

  always_comb begin
    for (int peer = 0; peer < PEERS; peer++) begin
      reached[peer] = {1'b0, count[peer]} >= threshold;
    end
  end

  // Flag timeouts and quiet times
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_flag <= '0;
      quiet_met <= '0;
    end else if (threshold_is_quiet) begin
      quiet_met <= reached;
    end else begin
      timeout_flag <= monitor & ~dead & reached;
    end
  end

  // Test the home link of every peer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_flag <= '0;
    end else begin
      for (int peer = 0; peer < PEERS; peer++) begin
        link_flag[peer] <= monitor[peer] & ~dead[peer] & ~link_up[home[peer]];
      end
    end
  end

endmodule
