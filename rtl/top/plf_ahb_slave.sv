// AHB-Lite slave

module plf_ahb_slave
  import plf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ahb_hsel,
  input  logic [15:0]       ahb_haddr,
  input  logic              ahb_transfer,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [4:0]        read_index,
  input  logic [31:0]       read_data,
  output logic              write_valid,
  output logic [4:0]        write_index,
  output logic [31:0]       write_data,
  output logic              request_valid,
  output logic [GROUPS:0]   request_target,
  output logic              request_write,
  output logic [11:0]       request_addr,
  output logic [31:0]       request_wdata,
  input  logic              response_valid,
  input  logic [31:0]       response_rdata
);

  // Last word index of the top registers (TICKS at 0x74)
  localparam logic [4:0] TOP_LAST = 5'd29;
  localparam logic [9:0] SLICE_WORDS = 10'h108;
  localparam logic [2:0] PRUNER_REG_LAST = PRUNER_SWEEP_COUNT;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    ERROR_FIRST,
    ERROR_SECOND,
    CONFIG_ISSUE,
    CONFIG_WAIT
  } state_t;

  state_t            state;
  logic              ready;
  logic              accept;
  logic              address_phase;
  logic [15:0]       address;
  logic              write;
  logic [2:0]        size;
  logic [31:0]       wdata;
  logic              size_ok;
  logic              top_hit;
  logic [GROUPS-1:0] slice_hit;
  logic              pruner_group_hit;
  logic              pruner_reg_hit;
  logic              partition_hit;
  logic              legal;
  logic [11:0]       partition_addr;

  // Take an address phase at this edge. This is the only logic between the
  // pins and a flop, because the ready must already be low in the first
  // data phase cycle.
  assign accept = ahb_hsel & ahb_transfer & ahb_hready;

  // Register the address phase and the write data at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_phase <= 1'b0;
    end else begin
      address_phase <= accept;
    end
  end

  always_ff @(posedge clk) begin
    address <= ahb_haddr;
    write <= ahb_hwrite;
    size <= ahb_hsize;
    wdata <= ahb_hwdata;
  end

  // Decode the address
  assign size_ok = size == 3'd2 && address[1:0] == 2'b00;
  assign top_hit = address[15:7] == '0 && address[6:2] <= TOP_LAST;
  assign pruner_group_hit = address[15:13] == 3'b100;
  assign pruner_reg_hit = address[15:5] == 11'h500 && address[4:2] <= PRUNER_REG_LAST;

  for (genvar group = 0; group < GROUPS; group++) begin : g_slice_hit
    assign slice_hit[group] = address[15:12] == 4'(4 + group) && address[11:2] < SLICE_WORDS;
  end

  assign partition_hit = (|slice_hit) | pruner_group_hit | pruner_reg_hit;
  assign legal = size_ok & (top_hit | partition_hit);

  assign partition_addr = pruner_reg_hit ? (PRUNER_REG_BASE | 12'(address[4:2]))
                        : pruner_group_hit ? {1'b0, address[12:2]}
                        : {2'b00, address[11:2]};

  // Read the top registers in the first data phase cycle
  assign read_index = address[6:2];

  // Step through the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (address_phase) begin
      ahb_hresp <= ~legal;
      if (!legal) begin
        state <= ERROR_FIRST;
        ready <= 1'b0;
      end else if (partition_hit) begin
        state <= CONFIG_ISSUE;
        ready <= 1'b0;
      end else if (write) begin
        state <= WRITE;
        ready <= 1'b1;
      end else begin
        state <= IDLE;
        ready <= 1'b1;
      end
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ready <= 1'b1;
          ahb_hresp <= 1'b1;
        end
        CONFIG_ISSUE: begin
          state <= CONFIG_WAIT;
          ready <= 1'b0;
        end
        CONFIG_WAIT: begin
          if (response_valid) begin
            state <= IDLE;
          end
          ready <= response_valid;
        end
        default: begin
          state <= IDLE;
          ready <= ~accept;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Drop the ready as soon as the reset is asserted. The synchronizer asserts
  // it without a clock edge, so no transfer is taken in the first reset cycle.
  assign ahb_hreadyout = ready & rst_n;

  // Return read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (address_phase && legal && !partition_hit && !write) begin
      ahb_hrdata <= read_data;
    end else if (state == CONFIG_WAIT && response_valid && !request_write) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // Keep the partition access for the whole data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_target <= '0;
      request_write <= 1'b0;
      request_addr <= '0;
    end else if (address_phase) begin
      request_target <= {pruner_group_hit | pruner_reg_hit, slice_hit};
      request_write <= write;
      request_addr <= partition_addr;
    end
  end

  // Issue the partition access with the registered write data
  assign request_valid = state == CONFIG_ISSUE;
  assign request_wdata = wdata;

  // Write the top registers in the second data phase cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (address_phase) begin
      write_index <= address[6:2];
    end
  end

  assign write_valid = state == WRITE;
  assign write_data = wdata;

endmodule
