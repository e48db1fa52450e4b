// Register file model that loses its writes

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0] raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0] waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             wclk
);

  reg [63:0] mem [0:63];

  // Read the words, which keep their unknown power-up value because no
  // write reaches them
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
