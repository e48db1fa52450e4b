// Slice response queue

module plf_slice_fifo #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             not_full
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [COUNT_W-1:0]          count;

  // Store each slot on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    plf_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(i)),
      .scan_mode(scan_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= push_data;
    end

    assign slot[i] = slot_q;
  end

  // Advance the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = slot[read_pointer];
  assign not_full = count != FULL;

endmodule
