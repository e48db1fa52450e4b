// Slice north response arbiter

module plf_slice_north_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_mode,

  // Payload reads in flight
  input  logic        read_issue,
  output logic        read_credit,

  // Responses built from payload reads
  input  logic        result_valid,
  input  logic        result_send,
  input  logic        result_retire,
  input  logic [95:0] result_hdr,

  // Immediate errors, whose data field is the zero-extended address
  input  logic        error_push,
  input  logic [79:0] error_hdr,
  output logic        error_ready,

  // North response port
  output logic        pg_rsp_valid,
  input  logic        pg_rsp_ready,
  output logic [95:0] pg_rsp_hdr
);

  // One credit per queue slot, enough to cover the read pipeline at full rate
  localparam int RESULT_DEPTH = 5;
  localparam logic [2:0] CREDITS = 3'(RESULT_DEPTH);

  logic        result_head_valid;
  logic [96:0] result_head;
  logic        result_pop;
  logic        error_head_valid;
  logic [79:0] error_head;
  logic        error_pop;
  logic        load;
  logic        grant_result;
  logic        grant_error;
  logic        prefer_error;
  logic [2:0]  credit_count;
  logic [2:0]  credit_next;
  logic        credit_return;
  logic        out_clk;

  // Queue responses and retire errors in read order
  plf_slice_fifo #(
    .WIDTH(97),
    .DEPTH(RESULT_DEPTH)
  ) u_result_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .push(result_valid && result_send),
    .push_data({result_retire, result_hdr}),
    .pop(result_pop),
    .head_valid(result_head_valid),
    .head_data(result_head),
    .not_full()
  );

  // Queue immediate errors
  plf_slice_fifo #(
    .WIDTH(80),
    .DEPTH(2)
  ) u_error_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .push(error_push),
    .push_data(error_hdr),
    .pop(error_pop),
    .head_valid(error_head_valid),
    .head_data(error_head),
    .not_full(error_ready)
  );

  // Count read credits
  assign credit_return = result_pop || (result_valid && !result_send);

  always_comb begin
    credit_next = credit_count;
    if (read_issue && !credit_return) begin
      credit_next = credit_count - 1'b1;
    end else if (credit_return && !read_issue) begin
      credit_next = credit_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
      read_credit <= 1'b1;
    end else begin
      credit_count <= credit_next;
      read_credit <= credit_next != '0;
    end
  end

  // Give retire errors priority, alternate the others
  assign load = !pg_rsp_valid || pg_rsp_ready;
  assign grant_result = result_head_valid && (result_head[96] || !error_head_valid || !prefer_error);
  assign grant_error = error_head_valid && !grant_result;
  assign result_pop = load && grant_result;
  assign error_pop = load && grant_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_error <= 1'b0;
    end else if (error_pop) begin
      prefer_error <= 1'b0;
    end else if (result_pop && !result_head[96]) begin
      prefer_error <= 1'b1;
    end
  end

  // Drive the port from its own register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pg_rsp_valid <= 1'b0;
    end else if (load) begin
      pg_rsp_valid <= result_pop || error_pop;
    end
  end

  plf_clock_gate u_out_gate (
    .clk(clk),
    .enable(result_pop || error_pop),
    .scan_mode(scan_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    pg_rsp_hdr <= result_pop ? result_head[95:0] : {16'b0, error_head};
  end

endmodule
