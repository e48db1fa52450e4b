// Slice request egress

module plf_slice_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_mode,

  input  logic         push,
  input  logic [127:0] push_hdr,
  output logic         out_ready,

  output logic         xb_req_valid,
  input  logic         xb_req_ready,
  output logic [127:0] xb_req_hdr
);

  logic         main_free;
  logic         main_load;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_valid_next;
  logic [127:0] skid_hdr;
  logic         main_clk;
  logic         skid_clk;

  // Move the skid entry first, so requests leave in order
  assign main_free = !xb_req_valid || xb_req_ready;
  assign main_load = main_free && (skid_valid || push);
  assign skid_load = push && !main_free;

  assign skid_valid_next = (skid_valid && !main_free) || skid_load;

  // Accept one more request only while the skid entry is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      out_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      out_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      xb_req_valid <= 1'b0;
    end else begin
      xb_req_valid <= (xb_req_valid && !main_free) || main_load;
    end
  end

  plf_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_mode(scan_mode),
    .gated_clk(main_clk)
  );

  plf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_mode(scan_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    xb_req_hdr <= skid_valid ? skid_hdr : push_hdr;
  end

  always_ff @(posedge skid_clk) begin
    skid_hdr <= push_hdr;
  end

endmodule
