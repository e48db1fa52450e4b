// Heartbeat and link capture

module plf_event_capture
  import plf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hb_valid,
  input  logic [PEER_W-1:0] hb_peer,
  input  logic [3:0]        link_up,
  output logic              hb_valid_out,
  output logic [PEER_W-1:0] hb_peer_out,
  output logic [3:0]        link_up_out
);

  logic              hb_valid_capture;
  logic [PEER_W-1:0] hb_peer_capture;
  logic [3:0]        link_up_capture;

  // Capture the pins under the port group. An event on the pins in cycle n
  // leaves the second stage in cycle n+2 and acts on the liveness state at
  // the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_valid_capture <= 1'b0;
      link_up_capture <= 4'hF;
    end else begin
      hb_valid_capture <= hb_valid;
      link_up_capture <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    hb_peer_capture <= hb_peer;
  end

  // Pipe west to the liveness monitor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_valid_out <= 1'b0;
      link_up_out <= 4'hF;
    end else begin
      hb_valid_out <= hb_valid_capture;
      link_up_out <= link_up_capture;
    end
  end

  always_ff @(posedge clk) begin
    hb_peer_out <= hb_peer_capture;
  end

endmodule
