// One-hot to index encoder

module plf_slice_onehot_index #(
  parameter int WIDTH = 128,
  parameter int INDEX_W = 7
) (
  input  logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  // OR together the indices of the set bits
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (onehot[i] ? INDEX_W'(i) : '0);
    end
  end

endmodule
