// Lowest set bit

module plf_slice_first_one #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] seen;

  // Build the prefix OR in a log-depth tree
  assign seen[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) != 0) begin : g_join
        localparam int LOW = ((i >> level) << level) - 1;
        assign seen[level + 1][i] = seen[level][i] | seen[level][LOW];
      end else begin : g_pass
        assign seen[level + 1][i] = seen[level][i];
      end
    end
  end

  // Keep the set bit with nothing set below it
  assign first = request & ~{seen[LEVELS][WIDTH-2:0], 1'b0};
  assign any = seen[LEVELS][WIDTH-1];

endmodule
