// Pipelined population count

module plf_slice_popcount #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bits,
  output logic [7:0]       count
);

  // Add in pairs, seven levels for 128 bits, with a register after the fourth
  localparam int LEVELS = 7;
  localparam int SPLIT = 4;

  logic [127:0] padded;

  assign padded = 128'(bits);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int TERMS = 128 >> level;
    localparam int SUM_W = level + 1;

    logic [TERMS-1:0][SUM_W-1:0] sum;

    if (level == 0) begin : g_bits
      assign sum = padded;
    end else if (level == SPLIT + 1) begin : g_registered
      logic [2*TERMS-1:0][SUM_W-2:0] held;

      always_ff @(posedge clk) begin
        held <= g_level[level - 1].sum;
      end

      for (genvar i = 0; i < TERMS; i++) begin : g_add
        assign sum[i] = SUM_W'(held[2 * i]) + SUM_W'(held[2 * i + 1]);
      end
    end else begin : g_pairs
      for (genvar i = 0; i < TERMS; i++) begin : g_add
        assign sum[i] = SUM_W'(g_level[level - 1].sum[2 * i]) + SUM_W'(g_level[level - 1].sum[2 * i + 1]);
      end
    end
  end

  // Register the total
  always_ff @(posedge clk) begin
    count <= g_level[LEVELS].sum[0];
  end

endmodule
