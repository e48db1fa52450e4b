// Four-state reset testbench

`timescale 1ns / 1ps

module plf_fourstate_tb;

  // Clocks, resets and run options
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ref_rst_n = 1'b1;
  integer seed = 1;
  integer cycle = 0;
  integer errors = 0;
  bit checking = 0;

  // Port groups and crossbar
  logic [3:0] pg_req_valid = '0;
  wire  [3:0] pg_req_ready;
  logic [3:0][127:0] pg_req_hdr = '0;
  wire  [3:0] pg_rsp_valid;
  logic [3:0] pg_rsp_ready = '0;
  wire  [3:0][95:0] pg_rsp_hdr;
  logic [15:0] link_up = 16'hFFFF;
  logic [3:0] hb_valid = '0;
  logic [3:0][5:0] hb_peer = '0;
  wire  [3:0] xb_req_valid;
  logic [3:0] xb_req_ready = '0;
  wire  [3:0][127:0] xb_req_hdr;
  logic [3:0] xb_rsp_valid = '0;
  wire  [3:0] xb_rsp_ready;
  logic [3:0][95:0] xb_rsp_hdr = '0;

  // Lookups and reductions
  logic [3:0] lk_req_valid = '0;
  wire  [3:0] lk_req_ready;
  logic [3:0][9:0] lk_req_group = '0;
  logic [3:0] lk_req_open = '0;
  logic [3:0][5:0] lk_req_reduction = '0;
  logic [3:0][1:0] lk_req_gen = '0;
  wire  [3:0] lk_rsp_valid;
  wire  [3:0][63:0] lk_rsp_mask;
  wire  [3:0][6:0] lk_rsp_count;
  logic [3:0] red_arr_valid = '0;
  wire  [3:0] red_arr_ready;
  logic [3:0][5:0] red_arr_reduction = '0;
  logic [3:0][5:0] red_arr_peer = '0;
  logic [3:0][1:0] red_arr_gen = '0;
  wire  red_cls_valid;
  wire  [5:0] red_cls_reduction;
  wire  red_cls_status;
  wire  [1:0] red_cls_gen;

  // Management and scan
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire  ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire  ahb_hreadyout;
  wire  ahb_hresp;
  wire  mgmt_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  // The bus returns this slave's ready during its data phase and is ready otherwise
  bit ahb_data_phase = 0;
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  plf dut (
    .pg0_req_valid(pg_req_valid[0]), .pg0_req_ready(pg_req_ready[0]), .pg0_req_hdr(pg_req_hdr[0]),
    .pg0_rsp_valid(pg_rsp_valid[0]), .pg0_rsp_ready(pg_rsp_ready[0]), .pg0_rsp_hdr(pg_rsp_hdr[0]),
    .pg1_req_valid(pg_req_valid[1]), .pg1_req_ready(pg_req_ready[1]), .pg1_req_hdr(pg_req_hdr[1]),
    .pg1_rsp_valid(pg_rsp_valid[1]), .pg1_rsp_ready(pg_rsp_ready[1]), .pg1_rsp_hdr(pg_rsp_hdr[1]),
    .pg2_req_valid(pg_req_valid[2]), .pg2_req_ready(pg_req_ready[2]), .pg2_req_hdr(pg_req_hdr[2]),
    .pg2_rsp_valid(pg_rsp_valid[2]), .pg2_rsp_ready(pg_rsp_ready[2]), .pg2_rsp_hdr(pg_rsp_hdr[2]),
    .pg3_req_valid(pg_req_valid[3]), .pg3_req_ready(pg_req_ready[3]), .pg3_req_hdr(pg_req_hdr[3]),
    .pg3_rsp_valid(pg_rsp_valid[3]), .pg3_rsp_ready(pg_rsp_ready[3]), .pg3_rsp_hdr(pg_rsp_hdr[3]),
    .link_up(link_up),
    .hb0_valid(hb_valid[0]), .hb0_peer(hb_peer[0]),
    .hb1_valid(hb_valid[1]), .hb1_peer(hb_peer[1]),
    .hb2_valid(hb_valid[2]), .hb2_peer(hb_peer[2]),
    .hb3_valid(hb_valid[3]), .hb3_peer(hb_peer[3]),
    .xb0_req_valid(xb_req_valid[0]), .xb0_req_ready(xb_req_ready[0]), .xb0_req_hdr(xb_req_hdr[0]),
    .xb0_rsp_valid(xb_rsp_valid[0]), .xb0_rsp_ready(xb_rsp_ready[0]), .xb0_rsp_hdr(xb_rsp_hdr[0]),
    .xb1_req_valid(xb_req_valid[1]), .xb1_req_ready(xb_req_ready[1]), .xb1_req_hdr(xb_req_hdr[1]),
    .xb1_rsp_valid(xb_rsp_valid[1]), .xb1_rsp_ready(xb_rsp_ready[1]), .xb1_rsp_hdr(xb_rsp_hdr[1]),
    .xb2_req_valid(xb_req_valid[2]), .xb2_req_ready(xb_req_ready[2]), .xb2_req_hdr(xb_req_hdr[2]),
    .xb2_rsp_valid(xb_rsp_valid[2]), .xb2_rsp_ready(xb_rsp_ready[2]), .xb2_rsp_hdr(xb_rsp_hdr[2]),
    .xb3_req_valid(xb_req_valid[3]), .xb3_req_ready(xb_req_ready[3]), .xb3_req_hdr(xb_req_hdr[3]),
    .xb3_rsp_valid(xb_rsp_valid[3]), .xb3_rsp_ready(xb_rsp_ready[3]), .xb3_rsp_hdr(xb_rsp_hdr[3]),
    .lk0_req_valid(lk_req_valid[0]), .lk0_req_ready(lk_req_ready[0]), .lk0_req_group(lk_req_group[0]),
    .lk0_req_open(lk_req_open[0]), .lk0_req_reduction(lk_req_reduction[0]), .lk0_req_gen(lk_req_gen[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]), .lk0_rsp_mask(lk_rsp_mask[0]), .lk0_rsp_count(lk_rsp_count[0]),
    .lk1_req_valid(lk_req_valid[1]), .lk1_req_ready(lk_req_ready[1]), .lk1_req_group(lk_req_group[1]),
    .lk1_req_open(lk_req_open[1]), .lk1_req_reduction(lk_req_reduction[1]), .lk1_req_gen(lk_req_gen[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]), .lk1_rsp_mask(lk_rsp_mask[1]), .lk1_rsp_count(lk_rsp_count[1]),
    .lk2_req_valid(lk_req_valid[2]), .lk2_req_ready(lk_req_ready[2]), .lk2_req_group(lk_req_group[2]),
    .lk2_req_open(lk_req_open[2]), .lk2_req_reduction(lk_req_reduction[2]), .lk2_req_gen(lk_req_gen[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]), .lk2_rsp_mask(lk_rsp_mask[2]), .lk2_rsp_count(lk_rsp_count[2]),
    .lk3_req_valid(lk_req_valid[3]), .lk3_req_ready(lk_req_ready[3]), .lk3_req_group(lk_req_group[3]),
    .lk3_req_open(lk_req_open[3]), .lk3_req_reduction(lk_req_reduction[3]), .lk3_req_gen(lk_req_gen[3]),
    .lk3_rsp_valid(lk_rsp_valid[3]), .lk3_rsp_mask(lk_rsp_mask[3]), .lk3_rsp_count(lk_rsp_count[3]),
    .red0_arr_valid(red_arr_valid[0]), .red0_arr_ready(red_arr_ready[0]),
    .red0_arr_reduction(red_arr_reduction[0]), .red0_arr_peer(red_arr_peer[0]), .red0_arr_gen(red_arr_gen[0]),
    .red1_arr_valid(red_arr_valid[1]), .red1_arr_ready(red_arr_ready[1]),
    .red1_arr_reduction(red_arr_reduction[1]), .red1_arr_peer(red_arr_peer[1]), .red1_arr_gen(red_arr_gen[1]),
    .red2_arr_valid(red_arr_valid[2]), .red2_arr_ready(red_arr_ready[2]),
    .red2_arr_reduction(red_arr_reduction[2]), .red2_arr_peer(red_arr_peer[2]), .red2_arr_gen(red_arr_gen[2]),
    .red3_arr_valid(red_arr_valid[3]), .red3_arr_ready(red_arr_ready[3]),
    .red3_arr_reduction(red_arr_reduction[3]), .red3_arr_peer(red_arr_peer[3]), .red3_arr_gen(red_arr_gen[3]),
    .red_cls_valid(red_cls_valid), .red_cls_reduction(red_cls_reduction),
    .red_cls_status(red_cls_status), .red_cls_gen(red_cls_gen),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .mgmt_irq(mgmt_irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
    .clk(clk), .rst_n(rst_n), .ref_clk(ref_clk), .ref_rst_n(ref_rst_n)
  );

  // Clocks. The reference clock is faster than the specification's 100 MHz,
  // so that the first tick and the end of the hold-off come within a short
  // run. The domains stay asynchronous, so the crossing is unchanged.
  always #0.5 clk = ~clk;
  always #1.13 ref_clk = ~ref_clk;

  // Control outputs of the interface specification, one bit each
  wire [31:0] control = {
    pg_req_ready, pg_rsp_valid, xb_req_valid, xb_rsp_ready, lk_req_ready, lk_rsp_valid, red_arr_ready,
    red_cls_valid, ahb_hreadyout, ahb_hresp, mgmt_irq
  };
  integer control_errors [32];
  integer data_errors = 0;

  // Name a bit of the control vector
  function automatic string control_name(input integer i);
    integer g;
    g = (i - 4) % 4;
    case ((i - 4) / 4)
      6: control_name = $sformatf("pg%0d_req_ready", g);
      5: control_name = $sformatf("pg%0d_rsp_valid", g);
      4: control_name = $sformatf("xb%0d_req_valid", g);
      3: control_name = $sformatf("xb%0d_rsp_ready", g);
      2: control_name = $sformatf("lk%0d_req_ready", g);
      1: control_name = $sformatf("lk%0d_rsp_valid", g);
      default: control_name = $sformatf("red%0d_arr_ready", g);
    endcase
    if (i == 3)
      control_name = "red_cls_valid";
    else if (i == 2)
      control_name = "ahb_hreadyout";
    else if (i == 1)
      control_name = "ahb_hresp";
    else if (i == 0)
      control_name = "mgmt_irq";
  endfunction

  // Data outputs, counted while unknown and not qualified by their valid
  integer idle_unknown [15];
  initial
    for (integer i = 0; i < 32; i++) begin
      control_errors[i] = 0;
      if (i < 15)
        idle_unknown[i] = 0;
    end

  function automatic string data_name(input integer i);
    case (i / 4)
      0: data_name = $sformatf("pg%0d_rsp_hdr", i % 4);
      1: data_name = $sformatf("xb%0d_req_hdr", i % 4);
      2: data_name = $sformatf("lk%0d_rsp_mask and count", i % 4);
      default: data_name = i == 12 ? "red_cls_reduction, status and gen" : i == 13 ? "ahb_hrdata" : "scan_out";
    endcase
  endfunction

  // Draw a random known word
  function automatic logic [31:0] random_word();
    random_word = $random(seed);
  endfunction

  // Report one unknown output, the first few times only
  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s is %s", cycle, name, value);
  endtask

  // Check every output just before the rising edge. Control outputs must be
  // known. Data outputs must be known while their valid qualifies them.
  always @(negedge clk) begin
    if (checking) begin
      for (integer i = 0; i < 32; i++)
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          control_errors[i]++;
          unknown(control_name(i), $sformatf("%b", control[i]));
        end
      for (integer g = 0; g < 4; g++) begin
        if (^pg_rsp_hdr[g] === 1'bx)
          if (pg_rsp_valid[g] === 1'b1) begin
            data_errors++;
            unknown($sformatf("pg%0d_rsp_hdr with its valid high", g), $sformatf("%h", pg_rsp_hdr[g]));
          end else
            idle_unknown[g]++;
        if (^xb_req_hdr[g] === 1'bx)
          if (xb_req_valid[g] === 1'b1) begin
            data_errors++;
            unknown($sformatf("xb%0d_req_hdr with its valid high", g), $sformatf("%h", xb_req_hdr[g]));
          end else
            idle_unknown[4 + g]++;
        if (^{lk_rsp_mask[g], lk_rsp_count[g]} === 1'bx)
          if (lk_rsp_valid[g] === 1'b1) begin
            data_errors++;
            unknown($sformatf("lk%0d_rsp_mask or count with its valid high", g), $sformatf("%h", lk_rsp_mask[g]));
          end else
            idle_unknown[8 + g]++;
      end
      if (^{red_cls_reduction, red_cls_status, red_cls_gen} === 1'bx)
        if (red_cls_valid === 1'b1) begin
          data_errors++;
          unknown("red_cls_reduction, status or gen with red_cls_valid high", "unknown");
        end else
          idle_unknown[12]++;
      if (^ahb_hrdata === 1'bx)
        idle_unknown[13]++;
      if (^scan_out === 1'bx)
        idle_unknown[14]++;
    end
  end

  // Count the traffic seen at the outputs
  integer forwarded [4];
  integer answered [4];
  integer looked_up [4];
  integer closed = 0;
  integer irq_cycles = 0;
  initial
    for (integer g = 0; g < 4; g++) begin
      forwarded[g] = 0;
      answered[g] = 0;
      looked_up[g] = 0;
    end

  // Crossbar responses waiting to be sent, 64 for each group
  logic [95:0] rsp_buffer [256];
  integer rsp_head [4];
  integer rsp_tail [4];
  initial
    for (integer g = 0; g < 4; g++) begin
      rsp_head[g] = 0;
      rsp_tail[g] = 0;
    end

  // Answer each forwarded load and atomic from the crossbar a few cycles
  // later, except on group 3, whose loads are left for a fence to retire
  always @(posedge clk) begin
    logic [95:0] response;
    logic [127:0] header;
    cycle <= cycle + 1;
    for (integer g = 0; g < 4; g++) begin
      if (xb_req_valid[g] === 1'b1 && xb_req_ready[g]) begin
        forwarded[g]++;
        header = xb_req_hdr[g];
        if (g != 3 && header[1:0] != 2'd1 && rsp_tail[g] - rsp_head[g] < 64) begin
          response = {random_word(), random_word(), random_word()};
          response[3:0] = 4'd0;
          response[10:4] = header[48:42];
          response[21:16] = header[37:32];
          response[25:22] = header[41:38];
          rsp_buffer[64 * g + rsp_tail[g] % 64] = response;
          rsp_tail[g]++;
        end
      end
      if (pg_rsp_valid[g] === 1'b1 && pg_rsp_ready[g])
        answered[g]++;
      if (lk_rsp_valid[g] === 1'b1)
        looked_up[g]++;
    end
    if (red_cls_valid === 1'b1) begin
      closed++;
      $display("Cycle %0d: reduction %0d generation %0d closed with status %0d", cycle, red_cls_reduction,
               red_cls_gen, red_cls_status);
    end
    if (mgmt_irq === 1'b1)
      irq_cycles++;
  end

  // Requests and lookups sent in every cycle that the port allows, while
  // auto_traffic is set
  bit auto_traffic = 0;

  // Drive the crossbar side and the idle inputs with random known values
  always @(negedge clk) begin
    logic [127:0] header;
    for (integer g = 0; g < 4; g++) begin
      if (xb_rsp_valid[g] && xb_rsp_ready[g] === 1'b1)
        xb_rsp_valid[g] <= 1'b0;
      if ((!xb_rsp_valid[g] || xb_rsp_ready[g] === 1'b1) && rsp_tail[g] != rsp_head[g] && random_word() % 4 == 0) begin
        xb_rsp_valid[g] <= 1'b1;
        xb_rsp_hdr[g] <= rsp_buffer[64 * g + rsp_head[g] % 64];
        rsp_head[g]++;
      end else if (!xb_rsp_valid[g] || xb_rsp_ready[g] === 1'b1) begin
        xb_rsp_hdr[g] <= {random_word(), random_word(), random_word()};
      end
      xb_req_ready[g] <= random_word() % 8 != 0;
      pg_rsp_ready[g] <= random_word() % 8 != 0;
      hb_valid[g] <= random_word() % 2;
      hb_peer[g] <= random_word();
      if (auto_traffic && (!pg_req_valid[g] || pg_req_ready[g] === 1'b1)) begin
        header = {random_word(), random_word(), random_word(), random_word()};
        header[1:0] = 2'd0;
        header[111:104] = 8'd16;
        pg_req_valid[g] <= random_word() % 2;
        pg_req_hdr[g] <= header;
      end
      if (auto_traffic && (!lk_req_valid[g] || lk_req_ready[g] === 1'b1)) begin
        lk_req_valid[g] <= random_word() % 2;
        lk_req_group[g] <= random_word();
      end
    end
    link_up <= 16'hFFFF ^ (16'h1 << (random_word() % 16));
    scan_in <= random_word();
    if (!ahb_data_phase)
      ahb_hwdata <= random_word();
  end

  // Give the fields of every idle port new random values a little after
  // the rising edge, clear of the tasks that drive them at the falling edge
  always @(posedge clk) begin
    #0.2;
    for (integer g = 0; g < 4; g++) begin
      if (!pg_req_valid[g])
        pg_req_hdr[g] <= {random_word(), random_word(), random_word(), random_word()};
      if (!lk_req_valid[g]) begin
        lk_req_group[g] <= random_word();
        lk_req_reduction[g] <= random_word();
        lk_req_gen[g] <= random_word();
      end
      if (!red_arr_valid[g]) begin
        red_arr_reduction[g] <= random_word();
        red_arr_peer[g] <= random_word();
        red_arr_gen[g] <= random_word();
      end
    end
  end

  // One AHB-Lite word access, address phase and data phase
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    @(negedge clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= {16'h0, address};
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge clk);
    @(negedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= random_word() & 32'hFFFF_FC00;
    ahb_hwdata <= wdata;
    ahb_data_phase = 1;
    do
      @(posedge clk);
    while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(negedge clk);
    ahb_data_phase = 0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b1, address, wdata, 3'd2, rdata, error);
    if (error !== 1'b0) begin
      errors++;
      $display("FAIL cycle %0d: write of 0x%04h answered with hresp %b", cycle, address, error);
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    logic error;
    ahb_access(1'b0, address, 32'h0, 3'd2, rdata, error);
    if (error !== 1'b0) begin
      errors++;
      $display("FAIL cycle %0d: read of 0x%04h answered with hresp %b", cycle, address, error);
    end
  endtask

  // Send one request header on a port group and wait until it is taken
  task automatic request(input integer g, input logic [1:0] op, input logic [7:0] region);
    logic [127:0] header;
    header = {random_word(), random_word(), random_word(), random_word()};
    header[1:0] = op;
    header[111:104] = region;
    @(negedge clk);
    pg_req_valid[g] <= 1'b1;
    pg_req_hdr[g] <= header;
    do
      @(posedge clk);
    while (pg_req_ready[g] !== 1'b1);
    @(negedge clk);
    pg_req_valid[g] <= 1'b0;
  endtask

  // Send one lookup, which may open a reduction, and wait until it is taken
  task automatic lookup(input integer port, input logic [9:0] group, input bit open, input logic [5:0] reduction,
                        input logic [1:0] gen);
    @(negedge clk);
    lk_req_valid[port] <= 1'b1;
    lk_req_group[port] <= group;
    lk_req_open[port] <= open;
    lk_req_reduction[port] <= reduction;
    lk_req_gen[port] <= gen;
    do
      @(posedge clk);
    while (lk_req_ready[port] !== 1'b1);
    @(negedge clk);
    lk_req_valid[port] <= 1'b0;
    lk_req_open[port] <= 1'b0;
  endtask

  // Send one reduction arrival and wait until it is taken
  task automatic arrive(input integer port, input logic [5:0] reduction, input logic [5:0] peer, input logic [1:0] gen);
    @(negedge clk);
    red_arr_valid[port] <= 1'b1;
    red_arr_reduction[port] <= reduction;
    red_arr_peer[port] <= peer;
    red_arr_gen[port] <= gen;
    do
      @(posedge clk);
    while (red_arr_ready[port] !== 1'b1);
    @(negedge clk);
    red_arr_valid[port] <= 1'b0;
  endtask

  // Wait for a number of fabric cycles
  task automatic idle_cycles(input integer count);
    repeat (count)
      @(posedge clk);
  endtask

  // Reset both domains from the unknown state at power-up
  task automatic power_on_reset();
    idle_cycles(3);
    @(negedge clk);
    rst_n <= 1'b0;
    ref_rst_n <= 1'b0;
    $display("Cycle %0d: both resets asserted", cycle);
    idle_cycles(4);
    checking = 1;
    $display("Cycle %0d: checking the outputs from here on", cycle);
    idle_cycles(12);
    @(negedge clk);
    rst_n <= 1'b1;
    ref_rst_n <= 1'b1;
    $display("Cycle %0d: both resets released", cycle);
  endtask

  // Compare a register read with its expected value, unknown bits included
  task automatic expect_read(input logic [15:0] address, input string name, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    $display("Cycle %0d: %s reads 0x%08h", cycle, name, value);
    if (value !== expected) begin
      errors++;
      $display("FAIL cycle %0d: %s (0x%04h) reads 0x%08h, not 0x%08h", cycle, name, address, value, expected);
    end
  endtask

  // Registers whose state must be known straight after the power-on reset
  task automatic reset_registers();
    logic [31:0] value;
    integer missing [3];

    // Wait for the region maps and group banks to clear
    idle_cycles(300);

    // Free entries ENTRIES, 100 and 127 of slice 0, which do not exist, with
    // the table empty. IN_USE and POISON must stay at zero. Such an entry
    // number selects a poisoned bit beyond the vector, which a two-state
    // simulator reads as 0 and this one as unknown.
    ahb_read(16'h0004, value);
    $display("Cycle %0d: PARAMS reads 0x%08h", cycle, value);
    if ($isunknown(value[7:0]) || value[7:0] < 8'd96 || value[7:0] > 8'd127) begin
      errors++;
      $display("FAIL cycle %0d: PARAMS gives 0x%02h entries, so no POISON entry number can be tested beyond the table",
               cycle, value[7:0]);
    end
    missing[0] = value[7:0];
    missing[1] = 100;
    missing[2] = 127;
    expect_read(16'h4418, "slice 0 IN_USE", 32'h0);
    for (integer i = 0; i < 3; i++)
      if (missing[i] >= value[7:0]) begin
        ahb_write(16'h4414, 32'h100 | missing[i]);
        $display("Cycle %0d: slice 0 POISON written with 0x%0h (entry %0d)", cycle, 32'h100 | missing[i], missing[i]);
        expect_read(16'h4418, "slice 0 IN_USE", 32'h0);
        expect_read(16'h4414, "slice 0 POISON", 32'h0);
      end

    // Write the high half of group 9 with no low-half write since the
    // reset, so the low half comes from the cleared staging register
    ahb_write(16'h8000 + 16'd8 * 9 + 16'd4, 32'h1234_5678);
    $display("Cycle %0d: group 9 high half written alone", cycle);
    expect_read(16'h8000 + 16'd8 * 9, "group 9 low half", 32'h0);
    expect_read(16'h8000 + 16'd8 * 9 + 16'd4, "group 9 high half", 32'h1234_5678);
  endtask

  // Configure the unit and send a little traffic through every port
  task automatic traffic();
    logic [31:0] value;
    integer wait_cycles;

    ahb_read(16'h0000, value);
    $display("Cycle %0d: ID reads 0x%08h", cycle, value);
    if (value !== 32'h504C4601) begin
      errors++;
      $display("FAIL cycle %0d: ID reads 0x%08h, not 0x504C4601", cycle, value);
    end

    // Shorten the quiet time and enable the interrupts
    ahb_write(16'h000C, 32'd0);
    ahb_write(16'h006C, 32'h7F);

    // Map region 16 of every slice to peer 4 + g, and region 17 of slice 3 to peer 9
    for (integer g = 0; g < 4; g++)
      ahb_write(16'h4000 + 16'h1000 * g + 16'd4 * 16, {21'd0, 6'(4 + g), 5'b11111});
    ahb_write(16'h4000 + 16'h3000 + 16'd4 * 17, {21'd0, 6'd9, 5'b11111});

    // Write group 5 with peers 1 and 2
    ahb_write(16'h8000 + 16'd8 * 5, 32'h0000_0006);
    ahb_write(16'h8000 + 16'd8 * 5 + 16'd4, 32'h0000_0000);
    ahb_read(16'h8000 + 16'd8 * 5, value);
    $display("Cycle %0d: group 5 reads 0x%08h", cycle, value);

    // Wait for the hold-off to end
    wait_cycles = 0;
    while (pg_req_ready !== 4'hF && wait_cycles < 2000) begin
      idle_cycles(1);
      wait_cycles++;
    end
    $display("Cycle %0d: request ports %b open", cycle, pg_req_ready);

    // Requests: loads, a store and an atomic on groups 0 to 2, a store to an
    // unmapped region on group 2, and loads to peer 9 on group 3
    fork
      for (integer i = 0; i < 4; i++)
        request(0, i == 3 ? 2'd1 : 2'd0, 8'd16);
      for (integer i = 0; i < 4; i++)
        request(1, i == 2 ? 2'd2 : 2'd0, 8'd16);
      for (integer i = 0; i < 4; i++)
        request(2, i % 2 ? 2'd1 : 2'd0, i == 1 ? 8'd200 : 8'd16);
      for (integer i = 0; i < 4; i++)
        request(3, 2'd0, 8'd17);
      lookup(0, 10'd5, 1'b1, 6'd3, 2'd1);
      lookup(1, 10'd0, 1'b1, 6'd7, 2'd2);
      lookup(2, 10'd13, 1'b0, 6'd0, 2'd0);
      lookup(3, 10'd5, 1'b0, 6'd0, 2'd0);
    join
    idle_cycles(30);

    // Arrivals that complete reduction 3
    fork
      arrive(0, 6'd3, 6'd1, 2'd1);
      arrive(1, 6'd3, 6'd2, 2'd1);
    join
    idle_cycles(30);

    // Fence peer 9, so that the loads waiting on group 3 are retired
    ahb_write(16'h0060, 32'h0000_0109);
    idle_cycles(60);
    ahb_read(16'h0018, value);
    $display("Cycle %0d: DEAD_LO reads 0x%08h", cycle, value);
    ahb_read(16'h4000 + 16'h1000 * 2 + 16'h400 + 16'h008, value);
    $display("Cycle %0d: slice 2 DROP_COUNT reads 0x%08h", cycle, value);
  endtask

  // Reset each domain alone in mid-traffic and come back
  task automatic lone_resets();
    logic [31:0] value;

    auto_traffic = 1;
    idle_cycles(20);
    @(negedge clk);
    rst_n <= 1'b0;
    $display("Cycle %0d: fabric reset asserted alone in mid-traffic", cycle);
    idle_cycles(8);
    @(negedge clk);
    rst_n <= 1'b1;
    $display("Cycle %0d: fabric reset released", cycle);

    // Shorten the quiet time again once the clear has ended
    idle_cycles(300);
    ahb_write(16'h000C, 32'd0);
    idle_cycles(300);
    @(negedge clk);
    ref_rst_n <= 1'b0;
    $display("Cycle %0d: reference reset asserted alone in mid-traffic", cycle);
    idle_cycles(40);
    @(negedge clk);
    ref_rst_n <= 1'b1;
    $display("Cycle %0d: reference reset released", cycle);
    idle_cycles(100);
    auto_traffic = 0;
    idle_cycles(50);
    ahb_read(16'h0074, value);
    $display("Cycle %0d: TICKS reads 0x%08h", cycle, value);
  endtask

  // Run the phases, then report
  initial begin
    integer control_total;
    string names;
    void'($value$plusargs("seed=%d", seed));
    $display("Four-state run, seed %0d, 32 control outputs checked every cycle", seed);
    names = "";
    for (integer i = 31; i >= 0; i--)
      names = {names, " ", control_name(i)};
    $display("Control outputs:%s", names);
    power_on_reset();
    reset_registers();
    traffic();
    lone_resets();

    $display("Traffic: forwarded %0d %0d %0d %0d, answered %0d %0d %0d %0d, lookups %0d %0d %0d %0d, closes %0d, interrupt %0d cycles",
             forwarded[0], forwarded[1], forwarded[2], forwarded[3], answered[0], answered[1], answered[2], answered[3],
             looked_up[0], looked_up[1], looked_up[2], looked_up[3], closed, irq_cycles);
    for (integer g = 0; g < 4; g++)
      if (forwarded[g] == 0 || answered[g] == 0 || looked_up[g] == 0) begin
        errors++;
        $display("FAIL: group %0d saw no forwarded request, north response or lookup result", g);
      end
    if (closed < 2 || irq_cycles == 0) begin
      errors++;
      $display("FAIL: %0d reductions closed (2 expected) and the interrupt was high for %0d cycles", closed, irq_cycles);
    end
    for (integer i = 0; i < 15; i++)
      if (idle_unknown[i] != 0)
        $display("INFO: %s unknown while not qualified in %0d cycles", data_name(i), idle_unknown[i]);
    control_total = 0;
    for (integer i = 31; i >= 0; i--) begin
      control_total += control_errors[i];
      if (control_errors[i] != 0)
        $display("Unknown %s in %0d cycles", control_name(i), control_errors[i]);
    end
    $display("Checked %0d cycles: %0d unknown control output cycles, %0d unknown qualified data cycles, %0d errors",
             cycle, control_total, data_errors, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("FAIL: watchdog at cycle %0d", cycle);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
