// Reference timebase

module plf_timebase
  import plf_pkg::*;
(
  input  logic ref_clk,
  input  logic ref_rst_n,
  output logic tick_level
);

  localparam int COUNT_W = $clog2(REF_CYCLES_PER_TICK);
  localparam logic [COUNT_W-1:0] LAST = COUNT_W'(REF_CYCLES_PER_TICK - 1);
  localparam logic [COUNT_W-1:0] HALF = COUNT_W'(REF_CYCLES_PER_TICK / 2 - 1);

  logic [COUNT_W-1:0] count;

  // Divide the reference clock by one hundred
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      count <= '0;
    end else if (count == LAST) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // Send the tick as the rising edge of a square wave, the first one a full
  // period after the reset. A reference reset only drives the level low, so
  // it never makes an extra tick, which a plain toggle would when reset
  // while high.
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      tick_level <= 1'b0;
    end else if (count == LAST) begin
      tick_level <= 1'b1;
    end else if (count == HALF) begin
      tick_level <= 1'b0;
    end
  end

endmodule
