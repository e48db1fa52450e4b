// Bank to port crossbar

module plf_pruner_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [3:0]       grant_valid,
  input  logic [3:0][2:0]  grant_bank,
  input  logic             config_read_valid,
  input  logic [2:0]       config_read_bank,
  input  logic             config_half,
  input  logic [7:0][63:0] bank_data,
  output logic [3:0]       result_valid,
  output logic [3:0]       result_east,
  output logic [3:0][63:0] result_west_data,
  output logic [3:0][63:0] result_east_data,
  output logic             config_valid,
  output logic             config_east,
  output logic [31:0]      config_west_data,
  output logic [31:0]      config_east_data
);

  // Lanes 0 to 3 serve the lookup ports and lane 4 the configuration reads
  localparam int LANES = 5;

  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0][2:0]      lane_bank;
  logic [2:0][LANES-1:0]      valid_delay_q;
  logic [2:0][LANES-1:0][2:0] bank_delay_q;
  logic [LANES-1:0]           arrive_valid;
  logic [LANES-1:0][2:0]      arrive_bank;
  logic [LANES-1:0][63:0]     west_word;
  logic [LANES-1:0][63:0]     east_word;
  logic [LANES-1:0]           west_load;
  logic [LANES-1:0]           east_load;
  logic [LANES-1:0]           west_clk;
  logic [LANES-1:0]           east_clk;
  logic [LANES-1:0]           result_valid_q;
  logic [LANES-1:0]           result_east_q;
  logic [3:0][63:0]           west_data_q;
  logic [3:0][63:0]           east_data_q;
  logic [31:0]                config_west_q;
  logic [31:0]                config_east_q;

  assign lane_valid = {config_read_valid, grant_valid};
  assign lane_bank = {config_read_bank, grant_bank};

  // Wait for the bank output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_delay_q <= '0;
    else
      valid_delay_q <= {valid_delay_q[1:0], lane_valid};
  end

  always_ff @(posedge clk) begin
    bank_delay_q <= {bank_delay_q[1:0], lane_bank};
  end

  assign arrive_valid = valid_delay_q[2];
  assign arrive_bank = bank_delay_q[2];

  // Gather each lane from the west and the east half of the banks
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign west_word[l] = bank_data[{1'b0, arrive_bank[l][1:0]}];
    assign east_word[l] = bank_data[{1'b1, arrive_bank[l][1:0]}];
    assign west_load[l] = arrive_valid[l] & !arrive_bank[l][2];
    assign east_load[l] = arrive_valid[l] & arrive_bank[l][2];

    plf_clock_gate u_west_gate (
      .clk(clk),
      .enable(west_load[l]),
      .scan_mode(scan_mode),
      .gated_clk(west_clk[l])
    );

    plf_clock_gate u_east_gate (
      .clk(clk),
      .enable(east_load[l]),
      .scan_mode(scan_mode),
      .gated_clk(east_clk[l])
    );
  end

  for (genvar l = 0; l < 4; l++) begin : g_port
    logic [63:0] west_q;
    logic [63:0] east_q;

    always_ff @(posedge west_clk[l]) begin
      west_q <= west_word[l];
    end

    always_ff @(posedge east_clk[l]) begin
      east_q <= east_word[l];
    end

    assign west_data_q[l] = west_q;
    assign east_data_q[l] = east_q;
  end

  // Keep only the addressed half for a configuration read
  always_ff @(posedge west_clk[4]) begin
    config_west_q <= config_half ? west_word[4][63:32] : west_word[4][31:0];
  end

  always_ff @(posedge east_clk[4]) begin
    config_east_q <= config_half ? east_word[4][63:32] : east_word[4][31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid_q <= '0;
    else
      result_valid_q <= arrive_valid;
  end

  always_ff @(posedge clk) begin
    result_east_q <= east_load;
  end

  assign result_valid = result_valid_q[3:0];
  assign result_east = result_east_q[3:0];
  assign result_west_data = west_data_q;
  assign result_east_data = east_data_q;
  assign config_valid = result_valid_q[4];
  assign config_east = result_east_q[4];
  assign config_west_data = config_west_q;
  assign config_east_data = config_east_q;

endmodule
