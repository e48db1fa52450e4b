// Broadcast spine

module plf_spine
  import plf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                word_valid,
  input  logic                                word_decision,
  input  logic [PEER_W-1:0]                   word_peer,
  input  logic [EPOCH_W-1:0]                  word_epoch,
  input  logic                                word_dead,
  input  logic                                holdoff,
  input  logic [GROUPS-1:0][PEER_W-1:0]       drain_peer,
  input  logic [GROUPS-1:0]                   drain_busy,
  output logic [GROUPS:0]                     partition_rst_n,
  output logic [GROUPS:0]                     upd_valid,
  output logic [GROUPS:0]                     upd_decision,
  output logic [GROUPS:0][PEER_W-1:0]         upd_peer,
  output logic [GROUPS:0][EPOCH_W-1:0]        upd_epoch,
  output logic [GROUPS:0]                     upd_dead,
  output logic [GROUPS-1:0]                   slice_holdoff,
  output logic [GROUPS-1:0][PEER_W-1:0]       drain_peer_out,
  output logic [GROUPS-1:0]                   drain_busy_out
);

  localparam int PARTITIONS = GROUPS + 1;

  logic                    channel_valid;
  logic                    channel_decision;
  logic [PEER_W-1:0]       channel_peer;
  logic [EPOCH_W-1:0]      channel_epoch;
  logic                    channel_dead;

  logic [GROUPS-1:0][PEER_W-1:0] drain_peer_capture;
  logic [GROUPS-1:0]             drain_busy_capture;

  // Carry the update word along the channel. With the sequencer register
  // and each partition's input register, every partition applies a word in
  // the same cycle, four cycles after its decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_decision <= word_decision;
    channel_peer <= word_peer;
    channel_epoch <= word_epoch;
    channel_dead <= word_dead;
  end

  // Copy the word, the reset and the hold-off next to each partition. The
  // copies are kept apart, or synthesis merges them into one register.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk) begin
      partition_rst_n[part] <= rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_valid[part] <= 1'b0;
      end else begin
        upd_valid[part] <= channel_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      upd_decision[part] <= channel_decision;
      upd_peer[part] <= channel_peer;
      upd_epoch[part] <= channel_epoch;
      upd_dead[part] <= channel_dead;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_holdoff[group] <= 1'b1;
      end else begin
        slice_holdoff[group] <= holdoff;
      end
    end

    // Return the drain reports in two stages, the first next to the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_peer_capture[group] <= '0;
        drain_busy_capture[group] <= 1'b0;
        drain_peer_out[group] <= '0;
        drain_busy_out[group] <= 1'b0;
      end else begin
        drain_peer_capture[group] <= drain_peer[group];
        drain_busy_capture[group] <= drain_busy[group];
        drain_peer_out[group] <= drain_peer_capture[group];
        drain_busy_out[group] <= drain_busy_capture[group];
      end
    end
  end

endmodule
