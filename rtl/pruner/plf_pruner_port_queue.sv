// Credit-based port queue

module plf_pruner_port_queue #(
  parameter int WIDTH = 19
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // Four credits cover the loop from acceptance to the returned credit
  localparam int CREDITS = 4;

  logic             accept;
  logic             port_valid_q;
  logic [WIDTH-1:0] port_data_q;
  logic [2:0]       credit_q;
  logic [2:0]       credit_next;
  logic             credit_return_q;
  logic             ready_q;
  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] backlog_q [CREDITS-1];
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [1:0]       backlog_count_q;
  logic             backlog_empty;
  logic             head_free;
  logic             take_backlog;
  logic             take_port;
  logic             backlog_write;

  assign accept = in_valid & ready_q;
  assign in_ready = ready_q;

  // Capture the transfer at the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      port_data_q <= in_data;
  end

  // Track the free entries as credits
  always_comb begin
    credit_next = credit_q;
    if (accept)
      credit_next = credit_next - 3'd1;
    if (credit_return_q)
      credit_next = credit_next + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 3'(CREDITS);
      credit_return_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      credit_q <= credit_next;
      credit_return_q <= pop;
      ready_q <= enable & (credit_next != 3'd0);
    end
  end

  // Refill the head from the backlog, or straight from the port
  assign backlog_empty = (backlog_count_q == 2'd0);
  assign head_free = !head_valid_q | pop;
  assign take_backlog = head_free & !backlog_empty;
  assign take_port = head_free & backlog_empty & port_valid_q;
  assign backlog_write = port_valid_q & !take_port;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid_q <= 1'b0;
    else if (head_free)
      head_valid_q <= !backlog_empty | port_valid_q;
  end

  always_ff @(posedge clk) begin
    if (take_backlog)
      head_q <= backlog_q[read_pointer_q];
    else if (take_port)
      head_q <= port_data_q;
  end

  // Keep the rest in arrival order
  always_ff @(posedge clk) begin
    if (backlog_write)
      backlog_q[write_pointer_q] <= port_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      backlog_count_q <= '0;
    end else begin
      if (backlog_write)
        write_pointer_q <= (write_pointer_q == 2'd2) ? 2'd0 : write_pointer_q + 2'd1;
      if (take_backlog)
        read_pointer_q <= (read_pointer_q == 2'd2) ? 2'd0 : read_pointer_q + 2'd1;
      backlog_count_q <= backlog_count_q + 2'(backlog_write) - 2'(take_backlog);
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q;

endmodule
