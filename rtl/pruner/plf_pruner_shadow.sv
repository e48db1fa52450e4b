// Dead-peer shadow copy

module plf_pruner_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic        update_decision,
  input  logic [5:0]  update_peer,
  input  logic        update_dead,
  output logic [63:0] dead,
  output logic        sweep_start
);

  logic        valid_q;
  logic        decision_q;
  logic [5:0]  peer_q;
  logic        dead_q;
  logic [63:0] dead_vector_q;
  logic [63:0] fence;

  // Register the update word
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= update_valid;
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      decision_q <= update_decision;
      peer_q <= update_peer;
      dead_q <= update_dead;
    end
  end

  // Write the shadow copy
  always_ff @(posedge clk) begin
    if (!rst_n)
      dead_vector_q <= '0;
    else if (valid_q)
      dead_vector_q[peer_q] <= dead_q;
  end

  // Count a fence of this cycle as already written
  assign fence = (valid_q & dead_q) ? (64'd1 << peer_q) : '0;
  assign dead = dead_vector_q | fence;

  // Start a sweep on every fence decision
  assign sweep_start = valid_q & decision_q & dead_q;

endmodule
