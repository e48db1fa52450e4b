// Configuration bus

module plf_config_bus
  import plf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      request_valid,
  input  logic [GROUPS:0]           request_target,
  input  logic                      request_write,
  input  logic [11:0]               request_addr,
  input  logic [31:0]               request_wdata,
  output logic                      response_valid,
  output logic [31:0]               response_rdata,
  output logic [GROUPS:0]           cfg_valid,
  output logic [GROUPS:0]           cfg_write,
  output logic [GROUPS:0][11:0]     cfg_addr,
  output logic [GROUPS:0][31:0]     cfg_wdata,
  input  logic [GROUPS:0]           cfg_done,
  input  logic [GROUPS:0][31:0]     cfg_rdata,
  input  logic [GROUPS:0]           irq,
  output logic [GROUPS:0]           irq_out
);

  localparam int PARTITIONS = GROUPS + 1;

  logic [GROUPS:0]       channel_valid;
  logic                  channel_write;
  logic [11:0]           channel_addr;
  logic [31:0]           channel_wdata;
  logic                  channel_clk;
  logic [GROUPS:0]       return_done;
  logic [GROUPS:0][31:0] return_rdata;
  logic [GROUPS:0]       irq_capture;
  logic                  response_clk;
  logic [31:0]           response_merge;

  // Launch the access into the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= request_target & {PARTITIONS{request_valid}};
    end
  end

  plf_clock_gate u_channel_gate (
    .clk(clk),
    .enable(request_valid),
    .scan_mode(scan_mode),
    .gated_clk(channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_write <= request_write;
    channel_addr <= request_addr;
    channel_wdata <= request_wdata;
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_partition
    logic request_clk;
    logic done_clk;

    // Copy the access next to the partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid[part] <= 1'b0;
      end else begin
        cfg_valid[part] <= channel_valid[part];
      end
    end

    plf_clock_gate u_request_gate (
      .clk(clk),
      .enable(channel_valid[part]),
      .scan_mode(scan_mode),
      .gated_clk(request_clk)
    );

    logic        copy_write;
    logic [11:0] copy_addr;
    logic [31:0] copy_wdata;

    always_ff @(posedge request_clk) begin
      copy_write <= channel_write;
      copy_addr <= channel_addr;
      copy_wdata <= channel_wdata;
    end

    assign cfg_write[part] = copy_write;
    assign cfg_addr[part] = copy_addr;
    assign cfg_wdata[part] = copy_wdata;

    // Capture the answer and the interrupt next to the partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_done[part] <= 1'b0;
        irq_capture[part] <= 1'b0;
      end else begin
        return_done[part] <= cfg_done[part];
        irq_capture[part] <= irq[part];
      end
    end

    plf_clock_gate u_done_gate (
      .clk(clk),
      .enable(cfg_done[part]),
      .scan_mode(scan_mode),
      .gated_clk(done_clk)
    );

    logic [31:0] copy_rdata;

    always_ff @(posedge done_clk) begin
      copy_rdata <= cfg_rdata[part];
    end

    assign return_rdata[part] = copy_rdata;
  end

  // Merge the answers. Only one access is outstanding at a time, so an OR
  // is enough.
  always_comb begin
    response_merge = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      response_merge = response_merge | ({32{return_done[part]}} & return_rdata[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      irq_out <= '0;
    end else begin
      response_valid <= |return_done;
      irq_out <= irq_capture;
    end
  end

  plf_clock_gate u_response_gate (
    .clk(clk),
    .enable(|return_done),
    .scan_mode(scan_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= response_merge;
  end

endmodule
