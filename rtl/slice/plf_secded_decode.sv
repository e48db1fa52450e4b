// SEC-DED decoder

module plf_secded_decode (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Code position of each data bit
  function automatic logic [57*6-1:0] data_positions();
    logic [57*6-1:0] positions;
    int data_bit;
    positions = '0;
    data_bit = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[data_bit * 6 +: 6] = 6'(position);
        data_bit++;
      end
    end
    return positions;
  endfunction

  localparam logic [57*6-1:0] POSITION = data_positions();

  logic [6:0]  expected;
  logic [5:0]  syndrome;
  logic        parity_error;
  logic        gated_clk;
  logic [56:0] data_q;
  logic [5:0]  syndrome_q;
  logic        parity_error_q;

  // Recompute the check bits from the received data
  plf_secded_encode u_encode (
    .data(codeword[56:0]),
    .check(expected)
  );

  // Compare with the stored check bits
  assign syndrome = codeword[62:57] ^ expected[5:0];
  assign parity_error = codeword[63] ^ expected[6] ^ ^syndrome;

  // Register the syndrome with the data
  plf_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_q <= codeword[56:0];
    syndrome_q <= syndrome;
    parity_error_q <= parity_error;
  end

  // Flip the data bit that the syndrome points at
  always_comb begin
    for (int k = 0; k < 57; k++) begin
      data[k] = data_q[k] ^ (parity_error_q && syndrome_q == POSITION[k * 6 +: 6]);
    end
  end

  // Classify the error
  assign corrected = parity_error_q;
  assign uncorrectable = !parity_error_q && syndrome_q != '0;

endmodule
