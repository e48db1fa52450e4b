// Tick synchronizer

module plf_tick_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic tick_level,
  output logic tick
);

  logic level_sync;
  logic level_previous;

  // Bring the reference level into the fabric domain
  plf_sync u_sync (
    .clk(clk),
    .d(tick_level),
    .q(level_sync)
  );

  // Track the level in reset too, so the first edge after a reset is real
  always_ff @(posedge clk) begin
    level_previous <= level_sync;
  end

  // Detect the rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= level_sync & ~level_previous;
    end
  end

endmodule
