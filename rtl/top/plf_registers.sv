// Top registers

module plf_registers
  import plf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic [4:0]                    read_index,
  output logic [31:0]                   read_data,
  input  logic                          write_valid,
  input  logic [4:0]                    write_index,
  input  logic [31:0]                   write_data,
  input  logic [PEERS-1:0]              dead,
  input  logic [PEERS-1:0][EPOCH_W-1:0] epoch,
  input  logic                          revive_pending,
  input  logic                          death_decided,
  input  logic                          revive_refused,
  input  logic [PEER_W-1:0]             refused_peer,
  input  logic [GROUPS:0]               partition_irq,
  input  logic                          holdoff,
  input  logic [15:0]                   ticks,
  output logic [15:0]                   timeout,
  output logic [15:0]                   quiet,
  output logic [PEERS-1:0]              monitor,
  output logic [PEERS-1:0][3:0]         home,
  output logic                          fence_valid,
  output logic [PEER_W-1:0]             fence_peer,
  output logic                          revive_valid,
  output logic [PEER_W-1:0]             revive_peer,
  output logic                          mgmt_irq
);

  // Word index of each register, byte offset over four
  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_PARAMS = 5'd1;
  localparam logic [4:0] REG_TIMEOUT = 5'd2;
  localparam logic [4:0] REG_QUIET = 5'd3;
  localparam logic [4:0] REG_MONITOR = 5'd4;
  localparam logic [4:0] REG_DEAD = 5'd6;
  localparam logic [4:0] REG_EPOCH = 5'd8;
  localparam logic [4:0] REG_HOME = 5'd16;
  localparam logic [4:0] REG_COMMAND = 5'd24;
  localparam logic [4:0] REG_CMD_STATUS = 5'd25;
  localparam logic [4:0] REG_IRQ_STATUS = 5'd26;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd27;
  localparam logic [4:0] REG_HOLDOFF = 5'd28;
  localparam logic [4:0] REG_TICKS = 5'd29;

  // Entries per slice, as set in the slice
  localparam logic [7:0] SLICE_ENTRIES = 8'(ENTRIES);
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(GROUPS), 8'(PEERS), SLICE_ENTRIES};

  localparam int IRQ_W = 7;

  logic [1:0]        event_status;
  logic [IRQ_W-1:0]  irq_status;
  logic [IRQ_W-1:0]  irq_enable;
  logic [PEER_W-1:0] last_refused_peer;
  logic [31:0]       command_status;
  logic [255:0]      epoch_words;
  logic [255:0]      home_words;
  logic              write_timeout;
  logic              write_quiet;
  logic              write_command;
  logic              write_irq_status;
  logic              write_irq_enable;

  // Decode writes
  assign write_timeout = write_valid && write_index == REG_TIMEOUT;
  assign write_quiet = write_valid && write_index == REG_QUIET;
  assign write_command = write_valid && write_index == REG_COMMAND;
  assign write_irq_status = write_valid && write_index == REG_IRQ_STATUS;
  assign write_irq_enable = write_valid && write_index == REG_IRQ_ENABLE;

  // Write the timeout and quiet time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
      quiet <= QUIET_RESET;
    end else begin
      if (write_timeout) begin
        timeout <= write_data[15:0];
      end
      if (write_quiet) begin
        quiet <= write_data[15:0];
      end
    end
  end

  // Write the monitor enables, one clock gate per word
  for (genvar word = 0; word < 2; word++) begin : g_monitor
    logic word_enable;
    logic word_clk;

    assign word_enable = ~rst_n | (write_valid & (write_index == REG_MONITOR + 5'(word)));

    plf_clock_gate u_gate (
      .clk(clk),
      .enable(word_enable),
      .scan_mode(scan_mode),
      .gated_clk(word_clk)
    );

    logic [31:0] word_value;

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_value <= '0;
      end else begin
        word_value <= write_data;
      end
    end

    assign monitor[32*word +: 32] = word_value;
  end

  // Write the home ports, one clock gate per word
  for (genvar word = 0; word < 8; word++) begin : g_home
    logic word_enable;
    logic word_clk;

    assign word_enable = ~rst_n | (write_valid & (write_index == REG_HOME + 5'(word)));

    plf_clock_gate u_gate (
      .clk(clk),
      .enable(word_enable),
      .scan_mode(scan_mode),
      .gated_clk(word_clk)
    );

    logic [31:0] word_value;

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_value <= '0;
      end else begin
        word_value <= write_data;
      end
    end

    assign home[8*word +: 8] = word_value;
  end

  // Pass fence and revive commands on, ignoring a write with both set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid <= 1'b0;
      revive_valid <= 1'b0;
    end else begin
      fence_valid <= write_command & write_data[8] & ~write_data[9];
      revive_valid <= write_command & write_data[9] & ~write_data[8];
    end
  end

  always_ff @(posedge clk) begin
    fence_peer <= write_data[PEER_W-1:0];
    revive_peer <= write_data[PEER_W-1:0];
  end

  // Keep the peer of the last refused revive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_refused_peer <= '0;
    end else if (revive_refused) begin
      last_refused_peer <= refused_peer;
    end
  end

  assign command_status = {18'd0, last_refused_peer, 7'd0, revive_pending};

  // Set event bits over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_status <= '0;
    end else begin
      event_status[0] <= (event_status[0] & ~(write_irq_status & write_data[0])) | death_decided;
      event_status[1] <= (event_status[1] & ~(write_irq_status & write_data[1])) | revive_refused;
    end
  end

  assign irq_status = {partition_irq, event_status};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= write_data[IRQ_W-1:0];
    end
  end

  // Drive the interrupt from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mgmt_irq <= 1'b0;
    end else begin
      mgmt_irq <= |(irq_status & irq_enable);
    end
  end

  // Select the read word
  assign epoch_words = epoch;
  assign home_words = home;

  always_comb begin
    read_data = '0;
    case (read_index)
      REG_ID: read_data = ID_VALUE;
      REG_PARAMS: read_data = PARAMS_VALUE;
      REG_TIMEOUT: read_data = {16'd0, timeout};
      REG_QUIET: read_data = {16'd0, quiet};
      REG_MONITOR: read_data = monitor[31:0];
      REG_MONITOR + 5'd1: read_data = monitor[63:32];
      REG_DEAD: read_data = dead[31:0];
      REG_DEAD + 5'd1: read_data = dead[63:32];
      REG_CMD_STATUS: read_data = command_status;
      REG_IRQ_STATUS: read_data = {25'd0, irq_status};
      REG_IRQ_ENABLE: read_data = {25'd0, irq_enable};
      REG_HOLDOFF: read_data = {31'd0, holdoff};
      REG_TICKS: read_data = {16'd0, ticks};
      default: read_data = '0;
    endcase
    if (read_index[4:3] == REG_EPOCH[4:3]) begin
      read_data = epoch_words[32*read_index[2:0] +: 32];
    end
    if (read_index[4:3] == REG_HOME[4:3]) begin
      read_data = home_words[32*read_index[2:0] +: 32];
    end
  end

endmodule
