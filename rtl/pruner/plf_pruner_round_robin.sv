// Four-way round-robin pick

module plf_pruner_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] pointer,
  output logic [3:0] grant,
  output logic [1:0] index
);

  logic [1:0] port;

  // Take the first request at or after the pointer
  always_comb begin
    grant = '0;
    index = pointer;
    port = pointer;
    for (int step = 3; step >= 0; step--) begin
      port = pointer + 2'(step);
      if (request[port]) begin
        grant = '0;
        grant[port] = 1'b1;
        index = port;
      end
    end
  end

endmodule
