// Reduction sweep control

module plf_pruner_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       grant,
  output logic       valid,
  output logic [5:0] reduction,
  output logic       started
);

  logic       active_q;
  logic       again_q;
  logic [5:0] index_q;
  logic       started_q;
  logic       last;

  assign last = grant & (index_q == 6'd63);

  // Step through the reductions and run one more sweep when asked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      again_q <= 1'b0;
      index_q <= '0;
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b0;
      if (last) begin
        index_q <= '0;
        if (again_q | start) begin
          again_q <= 1'b0;
          started_q <= 1'b1;
        end else begin
          active_q <= 1'b0;
        end
      end else begin
        if (grant)
          index_q <= index_q + 6'd1;
        if (start & active_q)
          again_q <= 1'b1;
        if (start & !active_q) begin
          active_q <= 1'b1;
          started_q <= 1'b1;
        end
      end
    end
  end

  assign valid = active_q;
  assign reduction = index_q;
  assign started = started_q;

endmodule
