// Dead-peer prune and member count

module plf_pruner_prune (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        result_valid,
  input  logic        result_east,
  input  logic [63:0] west_data,
  input  logic [63:0] east_data,
  input  logic [63:0] dead,
  output logic [63:0] pruned,
  output logic        response_valid,
  output logic [63:0] response_mask,
  output logic [6:0]  response_count
);

  logic        pruned_clk;
  logic        pruned_valid_q;
  logic [63:0] pruned_q;
  logic [1:0]  sum_2 [32];
  logic [2:0]  sum_4 [16];
  logic [3:0]  sum_8 [8];
  logic [3:0][4:0] sum_16;
  logic        count_clk;
  logic        count_valid_q;
  logic [63:0] count_mask_q;
  logic [3:0][4:0] sum_16_q;
  logic [6:0]  total;
  logic        response_clk;
  logic        response_valid_q;
  logic [63:0] response_mask_q;
  logic [6:0]  response_count_q;

  // Remove the dead peers
  plf_clock_gate u_pruned_gate (
    .clk(clk),
    .enable(result_valid),
    .scan_mode(scan_mode),
    .gated_clk(pruned_clk)
  );

  always_ff @(posedge pruned_clk) begin
    pruned_q <= (result_east ? east_data : west_data) & ~dead;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pruned_valid_q <= 1'b0;
    else
      pruned_valid_q <= result_valid;
  end

  assign pruned = pruned_q;

  // Count each quarter of the mask in a balanced tree
  always_comb begin
    for (int i = 0; i < 32; i++)
      sum_2[i] = {1'b0, pruned_q[2 * i]} + {1'b0, pruned_q[2 * i + 1]};
    for (int i = 0; i < 16; i++)
      sum_4[i] = {1'b0, sum_2[2 * i]} + {1'b0, sum_2[2 * i + 1]};
    for (int i = 0; i < 8; i++)
      sum_8[i] = {1'b0, sum_4[2 * i]} + {1'b0, sum_4[2 * i + 1]};
    for (int i = 0; i < 4; i++)
      sum_16[i] = {1'b0, sum_8[2 * i]} + {1'b0, sum_8[2 * i + 1]};
  end

  // Register the quarter counts, because the whole count does not fit in one cycle at SS
  plf_clock_gate u_count_gate (
    .clk(clk),
    .enable(pruned_valid_q),
    .scan_mode(scan_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_mask_q <= pruned_q;
    sum_16_q <= sum_16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_valid_q <= 1'b0;
    else
      count_valid_q <= pruned_valid_q;
  end

  // Add the quarters
  assign total = 7'(sum_16_q[0]) + 7'(sum_16_q[1]) + 7'(sum_16_q[2]) + 7'(sum_16_q[3]);

  // Drive the response from flops
  plf_clock_gate u_response_gate (
    .clk(clk),
    .enable(count_valid_q),
    .scan_mode(scan_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_mask_q <= count_mask_q;
    response_count_q <= total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid_q <= 1'b0;
    else
      response_valid_q <= count_valid_q;
  end

  assign response_valid = response_valid_q;
  assign response_mask = response_mask_q;
  assign response_count = response_count_q;

endmodule
