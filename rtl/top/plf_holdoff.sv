// Quiet-time hold-off

module plf_holdoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic [15:0] quiet,
  output logic        holdoff,
  output logic [15:0] ticks
);

  // Counts to QUIET + 1, which needs a seventeenth bit at the reset value
  logic [16:0] quiet_ticks;

  // Count ticks since the reset, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks <= '0;
    end else if (tick) begin
      ticks <= ticks + 1'b1;
    end
  end

  // Count tick edges while held off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_ticks <= '0;
    end else if (tick && holdoff) begin
      quiet_ticks <= quiet_ticks + 1'b1;
    end
  end

  // Release once QUIET + 1 edges are seen, against the current QUIET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 1'b1;
    end else if (quiet_ticks > {1'b0, quiet}) begin
      holdoff <= 1'b0;
    end
  end

endmodule
