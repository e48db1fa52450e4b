// Group bank with registered ports

module plf_pruner_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        request,
  input  logic        write,
  input  logic        clear,
  input  logic [6:0]  word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        ram_enable_q;
  logic        ram_write_q;
  logic [6:0]  ram_word_q;
  logic        write_load;
  logic        write_clk;
  logic [63:0] ram_write_data_q;
  logic [63:0] ram_read_data;
  logic        read_pending_q;
  logic        read_clk;
  logic [63:0] read_data_q;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n)
      ram_enable_q <= 1'b0;
    else
      ram_enable_q <= request;
  end

  always_ff @(posedge clk) begin
    if (request) begin
      ram_write_q <= write;
      ram_word_q <= word;
    end
  end

  assign write_load = request & write;

  plf_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .scan_mode(scan_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data_q <= write_data & {64{!clear}};
  end

  plf_group_ram u_ram (
    .clk(clk),
    .enable(ram_enable_q),
    .write(ram_write_q),
    .addr(ram_word_q),
    .wdata(ram_write_data_q),
    .rdata(ram_read_data)
  );

  // Register the macro output after a read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= ram_enable_q & !ram_write_q;
  end

  plf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending_q),
    .scan_mode(scan_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= ram_read_data;
  end

  assign read_data = read_data_q;

endmodule
