// Pruner configuration and registers

module plf_pruner_config
  import plf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        irq,
  output logic        group_request,
  output logic        group_write,
  output logic [2:0]  group_bank,
  output logic [6:0]  group_word,
  output logic        group_half,
  output logic [63:0] group_data,
  input  logic        group_grant,
  input  logic        return_valid,
  input  logic        return_east,
  input  logic [31:0] return_west_data,
  input  logic [31:0] return_east_data,
  input  logic        arrival_dropped,
  input  logic        open_refused,
  input  logic        sweep_started,
  input  logic [63:0] open_flags
);

  logic        access_clk;
  logic        access_valid_q;
  logic        access_write_q;
  logic [11:0] access_address_q;
  logic [31:0] access_data_q;
  logic        register_access;
  logic        register_hit;
  logic [2:0]  register_offset;
  logic        register_write;
  logic        status_write;
  logic        drop_clear;
  logic        sweep_clear;
  logic        low_write;
  logic        bank_access;
  logic [31:0] low_half_q;
  logic        request_q;
  logic [1:0]  status_q;
  logic [15:0] drop_count_q;
  logic [15:0] sweep_count_q;
  logic [31:0] register_data;
  logic        register_read;
  logic        done_q;
  logic [31:0] rdata_q;

  // Register the access
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid_q <= 1'b0;
    else
      access_valid_q <= cfg_valid;
  end

  plf_clock_gate u_access_gate (
    .clk(clk),
    .enable(cfg_valid),
    .scan_mode(scan_mode),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= cfg_write;
    access_address_q <= cfg_addr;
    access_data_q <= cfg_wdata;
  end

  // Decode the access
  assign register_access = access_address_q[11];
  assign register_hit = register_access & (access_address_q[10:3] == 8'd0);
  assign register_offset = access_address_q[2:0];
  assign low_write = !register_access & access_write_q & !access_address_q[0];
  assign bank_access = !register_access & !low_write;

  // Stage the low half of a group word
  always_ff @(posedge clk) begin
    if (!rst_n)
      low_half_q <= '0;
    else if (access_valid_q & low_write)
      low_half_q <= access_data_q;
  end

  // Hold the bank request until the arbiter takes it
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else if (access_valid_q & bank_access)
      request_q <= 1'b1;
    else if (group_grant)
      request_q <= 1'b0;
  end

  assign group_request = request_q;
  assign group_write = access_write_q;
  assign group_bank = access_address_q[3:1];
  assign group_word = access_address_q[10:4];
  assign group_half = access_address_q[0];
  assign group_data = {access_data_q, low_half_q};

  // Write the registers
  assign register_write = access_valid_q & access_write_q & register_hit;
  assign status_write = register_write & (register_offset == PRUNER_STATUS);
  assign drop_clear = register_write & (register_offset == PRUNER_DROP_COUNT);
  assign sweep_clear = register_write & (register_offset == PRUNER_SWEEP_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_q <= '0;
    else if (status_write)
      status_q <= (status_q & ~access_data_q[1:0]) | {open_refused, arrival_dropped};
    else
      status_q <= status_q | {open_refused, arrival_dropped};
  end

  // Count drops and sweeps, saturating
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_count_q <= '0;
    else if (drop_clear)
      drop_count_q <= {15'd0, arrival_dropped};
    else if (arrival_dropped & (drop_count_q != 16'hFFFF))
      drop_count_q <= drop_count_q + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_count_q <= '0;
    else if (sweep_clear)
      sweep_count_q <= {15'd0, sweep_started};
    else if (sweep_started & (sweep_count_q != 16'hFFFF))
      sweep_count_q <= sweep_count_q + 16'd1;
  end

  assign irq = status_q[1];

  // Read the registers
  always_comb begin
    register_data = '0;
    if (register_hit) begin
      case (register_offset)
        PRUNER_STATUS: register_data = {30'd0, status_q};
        PRUNER_DROP_COUNT: register_data = {16'd0, drop_count_q};
        PRUNER_OPEN_LO: register_data = open_flags[31:0];
        PRUNER_OPEN_HI: register_data = open_flags[63:32];
        PRUNER_SWEEP_COUNT: register_data = {16'd0, sweep_count_q};
        default: register_data = '0;
      endcase
    end
  end

  // Finish the access
  assign register_read = access_valid_q & !access_write_q & register_access;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= (access_valid_q & (register_access | low_write)) | (group_grant & access_write_q) | return_valid;
  end

  always_ff @(posedge clk) begin
    if (return_valid)
      rdata_q <= return_east ? return_east_data : return_west_data;
    else if (register_read)
      rdata_q <= register_data;
  end

  assign cfg_done = done_q;
  assign cfg_rdata = rdata_q;

endmodule
