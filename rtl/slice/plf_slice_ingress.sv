// Slice request ingress and region map

module plf_slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_mode,

  // North request port
  input  logic         pg_req_valid,
  output logic         pg_req_ready,
  input  logic [127:0] pg_req_hdr,

  input  logic         holdoff,
  input  logic         advance,
  output logic         clearing,

  // Configuration access to the region map
  input  logic         map_request,
  input  logic         map_write,
  input  logic [7:0]   map_addr,
  input  logic [31:0]  map_wdata,
  output logic         map_done,
  output logic [31:0]  map_rdata,

  // Region map stage
  output logic         rmap_valid,
  output logic [127:0] rmap_hdr,
  output logic [10:0]  rmap_word
);

  import plf_pkg::*;

  typedef enum logic [1:0] {
    MAP_IDLE,
    MAP_BLOCK,
    MAP_ACCESS,
    MAP_RETURN
  } map_state_t;

  map_state_t   map_state;
  map_state_t   map_state_next;
  logic         map_port;
  logic         clear_active;
  logic         clear_next;
  logic [7:0]   clear_addr;
  logic         accept;
  logic         in_valid;
  logic [127:0] in_hdr;
  logic         in_advance;
  logic         main_free;
  logic         main_load;
  logic         skid_valid;
  logic         skid_load;
  logic [127:0] skid_hdr;
  logic         in_valid_next;
  logic         skid_valid_next;
  logic         in_clk;
  logic         skid_clk;
  logic         rmap_clk;
  logic         rmap_fresh;
  logic [10:0]  rmap_hold;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [31:0]  ram_wdata;
  logic [31:0]  ram_rdata;

  // Clear the region map after reset
  assign clear_next = clear_active && clear_addr != 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
    end else if (clear_active) begin
      clear_active <= clear_next;
      clear_addr <= clear_addr + 1'b1;
    end
  end

  assign clearing = clear_active;

  // Sequence a configuration access around the request slot
  always_comb begin
    map_state_next = map_state;
    case (map_state)
      MAP_IDLE: begin
        if (map_request) begin
          map_state_next = MAP_BLOCK;
        end
      end
      MAP_BLOCK: begin
        map_state_next = MAP_ACCESS;
      end
      MAP_ACCESS: begin
        if (!clear_active) begin
          map_state_next = MAP_RETURN;
        end
      end
      default: begin
        map_state_next = MAP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_state <= MAP_IDLE;
    end else begin
      map_state <= map_state_next;
    end
  end

  assign map_port = map_state == MAP_ACCESS && !clear_active;
  assign map_done = map_state == MAP_RETURN;
  assign map_rdata = ram_rdata;

  // Accept into the main register, or into the skid entry while IN holds
  assign accept = pg_req_valid && pg_req_ready;
  assign in_advance = in_valid && advance && !map_port && !clear_active;
  assign main_free = !in_valid || in_advance;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = accept && !main_free;
  assign in_valid_next = (in_valid && !in_advance) || main_load;
  assign skid_valid_next = (skid_valid && !main_free) || skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Close the port one cycle ahead of a configuration access
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pg_req_ready <= 1'b0;
    end else begin
      pg_req_ready <= !skid_valid_next && !clear_next && !holdoff && map_state_next != MAP_BLOCK;
    end
  end

  plf_clock_gate u_in_gate (
    .clk(clk),
    .enable(main_load),
    .scan_mode(scan_mode),
    .gated_clk(in_clk)
  );

  plf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_mode(scan_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge in_clk) begin
    in_hdr <= skid_valid ? skid_hdr : pg_req_hdr;
  end

  always_ff @(posedge skid_clk) begin
    skid_hdr <= pg_req_hdr;
  end

  // Share the region map port between clear, configuration and requests
  assign ram_enable = clear_active || map_port || in_advance;
  assign ram_write = clear_active || (map_port && map_write);
  assign ram_wdata = clear_active ? '0 : map_wdata;

  always_comb begin
    if (clear_active) begin
      ram_addr = clear_addr;
    end else if (map_port) begin
      ram_addr = map_addr;
    end else begin
      ram_addr = in_hdr[REQ_REGION_LO +: 8];
    end
  end

  plf_region_ram u_region_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Load the region map stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmap_valid <= 1'b0;
      rmap_fresh <= 1'b0;
    end else begin
      if (advance) begin
        rmap_valid <= in_advance;
      end
      rmap_fresh <= in_advance;
    end
  end

  plf_clock_gate u_rmap_gate (
    .clk(clk),
    .enable(in_advance),
    .scan_mode(scan_mode),
    .gated_clk(rmap_clk)
  );

  always_ff @(posedge rmap_clk) begin
    rmap_hdr <= in_hdr;
  end

  // Keep the region word while the stage waits, because a configuration
  // access can reuse the port meanwhile
  always_ff @(posedge clk) begin
    if (rmap_fresh) begin
      rmap_hold <= ram_rdata[10:0];
    end
  end

  assign rmap_word = rmap_fresh ? ram_rdata[10:0] : rmap_hold;

endmodule
