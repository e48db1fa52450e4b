// Decision round-robin arbiter

module plf_decision_arbiter #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] prefix_masked;
  logic [WIDTH-1:0] prefix_all;
  logic [WIDTH-1:0] above_masked;
  logic [WIDTH-1:0] above_all;
  logic             use_masked;

  // Build an inclusive prefix OR in log2(WIDTH) levels
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    logic [WIDTH-1:0] previous;
    result = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      previous = result;
      for (int bit_index = span; bit_index < WIDTH; bit_index++) begin
        result[bit_index] = previous[bit_index] | previous[bit_index - span];
      end
    end
    return result;
  endfunction

  // Search above the last grant and from the bottom in parallel
  assign masked = request & mask;
  assign prefix_masked = prefix_or(masked);
  assign prefix_all = prefix_or(request);
  assign above_masked = {prefix_masked[WIDTH-2:0], 1'b0};
  assign above_all = {prefix_all[WIDTH-2:0], 1'b0};
  assign use_masked = prefix_masked[WIDTH-1];

  // Pick the lowest request of the chosen search
  assign grant = use_masked ? (masked & ~above_masked) : (request & ~above_all);

  // Move the mask above the granted index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (prefix_all[WIDTH-1]) begin
      mask <= use_masked ? above_masked : above_all;
    end
  end

endmodule
