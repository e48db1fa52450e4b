// SEC-DED encoder

module plf_secded_encode (
  input  logic [56:0] data,
  output logic [6:0]  check
);

  // Select the data bits covered by each Hamming check bit
  function automatic logic [6*57-1:0] check_masks();
    logic [6*57-1:0] masks;
    int data_bit;
    masks = '0;
    data_bit = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int check_bit = 0; check_bit < 6; check_bit++) begin
          masks[check_bit * 57 + data_bit] = ((position >> check_bit) & 1) != 0;
        end
        data_bit++;
      end
    end
    return masks;
  endfunction

  localparam logic [6*57-1:0] CHECK_MASK = check_masks();

  logic [5:0] hamming;

  // Form the Hamming check bits
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      hamming[j] = ^(data & CHECK_MASK[j * 57 +: 57]);
    end
  end

  // Add the overall parity over data and check bits
  assign check = {^data ^ ^hamming, hamming};

endmodule
