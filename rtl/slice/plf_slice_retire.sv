// Slice retire engine

module plf_slice_retire #(
  parameter int ENTRIES = 128
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [ENTRIES-1:0] entry_doomed,
  input  logic               retire_issue,
  output logic               pick_valid,
  output logic [ENTRIES-1:0] pick,
  output logic [6:0]         pick_index
);

  logic [ENTRIES-1:0] next_pick;
  logic               next_valid;

  // Look past the entry picked last, whose doomed bit clears only when it issues
  plf_slice_first_one #(
    .WIDTH(ENTRIES)
  ) u_search (
    .request(entry_doomed & ~pick),
    .first(next_pick),
    .any(next_valid)
  );

  // Keep one pick ready ahead of the read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      pick_valid <= 1'b0;
    end else if (!pick_valid || retire_issue) begin
      pick <= next_pick;
      pick_valid <= next_valid;
    end
  end

  plf_slice_onehot_index #(
    .WIDTH(ENTRIES),
    .INDEX_W(7)
  ) u_index (
    .onehot(pick),
    .index(pick_index)
  );

endmodule
