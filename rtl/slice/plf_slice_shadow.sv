// Slice shadow copy of the fence state

module plf_slice_shadow (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             upd_valid,
  input  logic [5:0]       upd_peer,
  input  logic [3:0]       upd_epoch,
  input  logic             upd_dead,

  output logic             word_valid,
  output logic [5:0]       word_peer,
  output logic [3:0]       word_epoch,
  output logic             word_dead,

  output logic [63:0]      dead,
  output logic [63:0][3:0] epoch
);

  // Register the update word at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_peer <= '0;
      word_epoch <= '0;
      word_dead <= 1'b0;
    end else begin
      word_valid <= upd_valid;
      word_peer <= upd_peer;
      word_epoch <= upd_epoch;
      word_dead <= upd_dead;
    end
  end

  // Write the word into the copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead <= '0;
      epoch <= '0;
    end else if (word_valid) begin
      dead[word_peer] <= word_dead;
      epoch[word_peer] <= word_epoch;
    end
  end

endmodule
