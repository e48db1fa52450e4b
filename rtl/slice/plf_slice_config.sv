// Slice configuration registers

module plf_slice_config (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration port
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        irq,

  // Region map access
  input  logic        clearing,
  output logic        map_request,
  output logic        map_write,
  output logic [7:0]  map_addr,
  output logic [31:0] map_wdata,
  input  logic        map_done,
  input  logic [31:0] map_rdata,

  // Events
  input  logic        store_dropped,
  input  logic        stale_dropped,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  input  logic        ecc_poisoned,
  input  logic        payload_write,

  // Table state
  input  logic [7:0]  valid_count,
  input  logic [7:0]  doomed_count,
  input  logic        poison_any,
  input  logic [6:0]  poison_index,
  output logic        unpoison_valid,
  output logic [6:0]  unpoison_index,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,
  output logic [3:0]  inject_flip
);

  import plf_pkg::*;

  logic        pending;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        is_map;
  logic        is_register;
  logic        register_access;
  logic        register_write;
  logic [2:0]  offset;
  logic        finish;
  logic [31:0] register_value;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [15:0] stale_count;
  logic [15:0] drop_count;
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic        store_event;
  logic        stale_event;
  logic        corrected_event;
  logic        uncorrectable_event;
  logic        poisoned_event;

  // Saturate a counter at its top value
  function automatic logic [15:0] count_up(input logic [15:0] value, input logic increment);
    return (increment && value != '1) ? value + 1'b1 : value;
  endfunction

  // Hold the access until it finishes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (cfg_valid) begin
      pending <= 1'b1;
    end else if (finish) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // Decode the word address, and answer nothing until the region map is clear
  assign is_map = addr_q[11:8] == 4'h0;
  assign is_register = addr_q[11:3] == SLICE_REG_BASE[11:3];
  assign offset = addr_q[2:0];
  assign register_access = pending && !is_map && !clearing;
  assign register_write = register_access && write_q && is_register;
  assign finish = register_access || map_done;

  // Pass region map accesses to the ingress
  assign map_request = pending && is_map;
  assign map_write = write_q;
  assign map_addr = addr_q[7:0];
  assign map_wdata = wdata_q;

  // Read a register
  always_comb begin
    register_value = '0;
    if (is_register) begin
      case (offset)
        SLICE_STATUS:           register_value = {28'b0, status};
        SLICE_STALE_COUNT:      register_value = {16'b0, stale_count};
        SLICE_DROP_COUNT:       register_value = {16'b0, drop_count};
        SLICE_ECC_SINGLE_COUNT: register_value = {16'b0, single_count};
        SLICE_ECC_DOUBLE_COUNT: register_value = {16'b0, double_count};
        SLICE_POISON:           register_value = {24'b0, poison_any, poison_index};
        SLICE_IN_USE:           register_value = {16'b0, doomed_count, valid_count};
        default:                register_value = {12'b0, inject_flip, 2'b00, inject_bit_b, 2'b00, inject_bit_a};
      endcase
    end
  end

  // Return the read data with the done pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= finish;
      if (finish) begin
        cfg_rdata <= is_map ? map_rdata : register_value;
      end
    end
  end

  // Register the events before counting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_event <= 1'b0;
      stale_event <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
      poisoned_event <= 1'b0;
    end else begin
      store_event <= store_dropped;
      stale_event <= stale_dropped;
      corrected_event <= ecc_corrected;
      uncorrectable_event <= ecc_uncorrectable;
      poisoned_event <= ecc_poisoned;
    end
  end

  // Update the status bits, setting over clearing
  assign status_set = {poisoned_event, uncorrectable_event && !poisoned_event, corrected_event, store_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (register_write && offset == SLICE_STATUS) begin
      status <= (status & ~wdata_q[3:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= status[0] || status[2] || status[3];
    end
  end

  // Count events, clearing on any write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
      drop_count <= '0;
      single_count <= '0;
      double_count <= '0;
    end else begin
      if (register_write && offset == SLICE_STALE_COUNT) begin
        stale_count <= {15'b0, stale_event};
      end else begin
        stale_count <= count_up(stale_count, stale_event);
      end

      if (register_write && offset == SLICE_DROP_COUNT) begin
        drop_count <= {15'b0, store_event};
      end else begin
        drop_count <= count_up(drop_count, store_event);
      end

      if (register_write && offset == SLICE_ECC_SINGLE_COUNT) begin
        single_count <= {15'b0, corrected_event};
      end else begin
        single_count <= count_up(single_count, corrected_event);
      end

      if (register_write && offset == SLICE_ECC_DOUBLE_COUNT) begin
        double_count <= {15'b0, uncorrectable_event};
      end else begin
        double_count <= count_up(double_count, uncorrectable_event);
      end
    end
  end

  // Free a poisoned entry on request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpoison_valid <= 1'b0;
      unpoison_index <= '0;
    end else begin
      unpoison_valid <= register_write && offset == SLICE_POISON && wdata_q[8];
      unpoison_index <= wdata_q[6:0];
    end
  end

  // Hold the error injection until the next payload write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_flip <= '0;
    end else if (register_write && offset == SLICE_ECC_INJECT) begin
      inject_bit_a <= wdata_q[5:0];
      inject_bit_b <= wdata_q[13:8];
      inject_flip <= wdata_q[19:16];
    end else if (payload_write) begin
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_flip <= '0;
    end
  end

endmodule
