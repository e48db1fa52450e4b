// Lowest two set bits

module plf_slice_first_two #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second,
  output logic             any_first,
  output logic             any_second
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] one;
  logic [LEVELS:0][WIDTH-1:0] two;

  // Count set bits up to two in a log-depth prefix tree
  assign one[0] = request;
  assign two[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) != 0) begin : g_join
        localparam int LOW = ((i >> level) << level) - 1;
        assign one[level + 1][i] = one[level][i] | one[level][LOW];
        assign two[level + 1][i] = two[level][i] | two[level][LOW] | (one[level][i] & one[level][LOW]);
      end else begin : g_pass
        assign one[level + 1][i] = one[level][i];
        assign two[level + 1][i] = two[level][i];
      end
    end
  end

  // Pick the set bits with none or exactly one set bit below
  assign first = request & ~{one[LEVELS][WIDTH-2:0], 1'b0};
  assign second = request & {one[LEVELS][WIDTH-2:0], 1'b0} & ~{two[LEVELS][WIDTH-2:0], 1'b0};
  assign any_first = one[LEVELS][WIDTH-1];
  assign any_second = two[LEVELS][WIDTH-1];

endmodule
