// Bank arbiter and bank clear

module plf_pruner_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      head_valid,
  input  logic [3:0][2:0] head_bank,
  input  logic [3:0][6:0] head_word,
  input  logic [3:0]      head_open,
  input  logic [3:0][5:0] head_reduction,
  input  logic [3:0][1:0] head_gen,
  output logic [3:0]      pop,
  input  logic            config_request,
  input  logic            config_write,
  input  logic [2:0]      config_bank,
  input  logic [6:0]      config_word,
  output logic            config_grant,
  output logic            clearing,
  output logic [7:0]      bank_valid,
  output logic [7:0]      bank_write,
  output logic [7:0][6:0] bank_word,
  output logic            bank_clear,
  output logic [3:0]      grant_valid,
  output logic [3:0][2:0] grant_bank,
  output logic            open_valid,
  output logic [1:0]      open_port,
  output logic [5:0]      open_reduction,
  output logic [1:0]      open_gen,
  output logic            config_read_valid,
  output logic [2:0]      config_read_bank
);

  logic            clear_q;
  logic [6:0]      clear_word_q;
  logic [1:0]      open_pointer_q;
  logic [3:0]      open_request;
  logic [3:0]      open_pick;
  logic [1:0]      open_index;
  logic            open_granted;
  logic [3:0]      allowed;
  logic [7:0][3:0] bank_pick;
  logic [7:0]      config_take;
  logic [7:0][3:0] bank_request;
  logic [7:0][3:0] bank_grant;
  logic [7:0][1:0] bank_index;
  logic [7:0][1:0] bank_pointer_q;
  logic [7:0][6:0] word_next;
  logic [7:0]      bank_valid_q;
  logic [7:0]      bank_write_q;
  logic [7:0][6:0] bank_word_q;
  logic            bank_clear_q;
  logic [3:0]      grant_valid_q;
  logic [3:0][2:0] grant_bank_q;
  logic            open_valid_q;
  logic [1:0]      open_port_q;
  logic [5:0]      open_reduction_q;
  logic [1:0]      open_gen_q;
  logic            config_read_valid_q;
  logic [2:0]      config_read_bank_q;

  // Clear every bank after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
      clear_word_q <= '0;
    end else if (clear_q) begin
      clear_word_q <= clear_word_q + 7'd1;
      if (clear_word_q == 7'd127)
        clear_q <= 1'b0;
    end
  end

  assign clearing = clear_q;

  // Give a configuration access its bank first
  assign config_grant = config_request & !clear_q;

  for (genvar b = 0; b < 8; b++) begin : g_request
    assign config_take[b] = config_grant & (config_bank == 3'(b));

    for (genvar g = 0; g < 4; g++) begin : g_port
      assign bank_request[b][g] = head_valid[g] & (head_bank[g] == 3'(b)) & !config_take[b];
    end
  end

  // Arbitrate each bank between the ports
  for (genvar b = 0; b < 8; b++) begin : g_bank
    plf_pruner_round_robin u_bank_pick (
      .request(bank_request[b]),
      .pointer(bank_pointer_q[b]),
      .grant(bank_pick[b]),
      .index(bank_index[b])
    );
  end

  // Pick the one open allowed this cycle beside the bank picks
  assign open_request = head_valid & head_open;

  plf_pruner_round_robin u_open_pick (
    .request(open_request),
    .pointer(open_pointer_q),
    .grant(open_pick),
    .index(open_index)
  );

  assign allowed = ~head_open | open_pick;

  // Drop the picks of the other opens, which leaves their banks idle this cycle
  always_comb begin
    pop = '0;
    for (int b = 0; b < 8; b++) begin
      bank_grant[b] = bank_pick[b] & allowed;
      pop = pop | bank_grant[b];
    end
  end

  assign open_granted = |(pop & open_pick);

  // Move each bank pointer past its pick even when the pick was dropped. Otherwise
  // a dropped open keeps its bank and the chosen open never gets it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pointer_q <= '0;
      bank_pointer_q <= '0;
    end else begin
      if (open_granted)
        open_pointer_q <= open_index + 2'd1;
      for (int b = 0; b < 8; b++) begin
        if (|bank_pick[b])
          bank_pointer_q[b] <= bank_index[b] + 2'd1;
      end
    end
  end

  // Select the word address of each bank
  for (genvar b = 0; b < 8; b++) begin : g_word
    logic [6:0] word;

    always_comb begin
      word = config_take[b] ? config_word : '0;
      for (int g = 0; g < 4; g++) begin
        if (bank_grant[b][g])
          word = word | head_word[g];
      end
      if (clear_q)
        word = clear_word_q;
    end

    assign word_next[b] = word;
  end

  // Register the grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_q <= '0;
      grant_valid_q <= '0;
      open_valid_q <= 1'b0;
      config_read_valid_q <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++)
        bank_valid_q[b] <= clear_q | config_take[b] | (|bank_grant[b]);
      grant_valid_q <= pop;
      open_valid_q <= open_granted;
      config_read_valid_q <= config_grant & !config_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      bank_write_q[b] <= clear_q | (config_take[b] & config_write);
    bank_word_q <= word_next;
    bank_clear_q <= clear_q;
    grant_bank_q <= head_bank;
    open_port_q <= open_index;
    open_reduction_q <= head_reduction[open_index];
    open_gen_q <= head_gen[open_index];
    config_read_bank_q <= config_bank;
  end

  assign bank_valid = bank_valid_q;
  assign bank_write = bank_write_q;
  assign bank_word = bank_word_q;
  assign bank_clear = bank_clear_q;
  assign grant_valid = grant_valid_q;
  assign grant_bank = grant_bank_q;
  assign open_valid = open_valid_q;
  assign open_port = open_port_q;
  assign open_reduction = open_reduction_q;
  assign open_gen = open_gen_q;
  assign config_read_valid = config_read_valid_q;
  assign config_read_bank = config_read_bank_q;

endmodule
