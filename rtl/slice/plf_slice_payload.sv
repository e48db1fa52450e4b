// Slice payload store

module plf_slice_payload (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Write from the allocation stage
  input  logic        write_valid,
  input  logic [6:0]  write_index,
  input  logic [11:0] write_tag,
  input  logic [15:0] write_ret,
  input  logic [1:0]  write_op,
  input  logic [47:0] write_addr,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  input  logic [3:0]  inject_flip,

  // Read issue
  input  logic        read_valid,
  input  logic [6:0]  read_index,
  input  logic        read_retire,
  input  logic [2:0]  read_status,
  input  logic [63:0] read_data,

  // Read result
  output logic        result_valid,
  output logic [6:0]  result_index,
  output logic        result_retire,
  output logic        result_send,
  output logic [95:0] result_hdr,
  output logic        result_corrected,
  output logic        result_uncorrectable,
  output logic        result_poison
);

  import plf_pkg::*;

  logic [56:0] write_data0;
  logic [56:0] write_data1;
  logic [6:0]  check0;
  logic [6:0]  check1;
  logic [63:0] flip_a;
  logic [63:0] flip_b;
  logic [63:0] flip0;
  logic [63:0] flip1;
  logic        stage_clk;
  logic        stage_valid;
  logic [6:0]  stage_index;
  logic [63:0] stage_word0;
  logic [63:0] stage_word1;

  // Pack the two payload words
  assign write_data0 = {2'b00, write_addr[24:0], write_op, write_ret, write_tag};
  assign write_data1 = {6'b000000, write_addr[47:25], write_ret, write_tag};

  plf_secded_encode u_encode0 (
    .data(write_data0),
    .check(check0)
  );

  plf_secded_encode u_encode1 (
    .data(write_data1),
    .check(check1)
  );

  // Decode the injected bit flips
  assign flip_a = 64'b1 << inject_bit_a;
  assign flip_b = 64'b1 << inject_bit_b;
  assign flip0 = (inject_flip[0] ? flip_a : '0) ^ (inject_flip[1] ? flip_b : '0);
  assign flip1 = (inject_flip[2] ? flip_a : '0) ^ (inject_flip[3] ? flip_b : '0);

  // Stage the write in front of the register files
  plf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_mode(scan_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= write_index;
    stage_word0 <= {check0, write_data0} ^ flip0;
    stage_word1 <= {check1, write_data1} ^ flip1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  // Read pipeline registers
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        context1_clk;
  logic        context2_clk;
  logic        context3_clk;
  logic [74:0] context1;
  logic [74:0] context2;
  logic [74:0] context3;
  logic [63:0] rf_data0;
  logic [63:0] rf_data1;
  logic [63:0] read_word0;
  logic [63:0] read_word1;

  plf_payload_rf u_rf0 (
    .clk(clk),
    .read(read_valid),
    .read_addr(read_index),
    .read_data(rf_data0),
    .write(stage_valid),
    .write_addr(stage_index),
    .write_data(stage_word0)
  );

  plf_payload_rf u_rf1 (
    .clk(clk),
    .read(read_valid),
    .read_addr(read_index),
    .read_data(rf_data1),
    .write(stage_valid),
    .write_addr(stage_index),
    .write_data(stage_word1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= read_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // Carry the request context beside the read
  plf_clock_gate u_context1_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_mode(scan_mode),
    .gated_clk(context1_clk)
  );

  plf_clock_gate u_context2_gate (
    .clk(clk),
    .enable(valid1),
    .scan_mode(scan_mode),
    .gated_clk(context2_clk)
  );

  plf_clock_gate u_context3_gate (
    .clk(clk),
    .enable(valid2),
    .scan_mode(scan_mode),
    .gated_clk(context3_clk)
  );

  always_ff @(posedge context1_clk) begin
    context1 <= {read_retire, read_index, read_status, read_data};
  end

  // Register the register file outputs
  always_ff @(posedge context2_clk) begin
    context2 <= context1;
    read_word0 <= rf_data0;
    read_word1 <= rf_data1;
  end

  always_ff @(posedge context3_clk) begin
    context3 <= context2;
  end

  // Decode both words
  logic [56:0] data0;
  logic [56:0] data1;
  logic        corrected0;
  logic        corrected1;
  logic        bad0;
  logic        bad1;

  plf_secded_decode u_decode0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .enable(valid2),
    .codeword(read_word0),
    .data(data0),
    .corrected(corrected0),
    .uncorrectable(bad0)
  );

  plf_secded_decode u_decode1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .enable(valid2),
    .codeword(read_word1),
    .data(data1),
    .corrected(corrected1),
    .uncorrectable(bad1)
  );

  // Build the north response
  logic [11:0] tag;
  logic [15:0] ret;
  logic [47:0] addr;
  logic [3:0]  status;
  logic [63:0] data;

  assign tag = bad0 ? data1[11:0] : data0[11:0];
  assign ret = bad0 ? data1[27:12] : data0[27:12];
  assign addr[24:0] = bad0 ? '0 : data0[54:30];
  assign addr[47:25] = bad1 ? '0 : data1[50:28];

  always_comb begin
    if (bad0 || bad1) begin
      status = STATUS_PAYLOAD;
    end else if (context3[74]) begin
      status = STATUS_RETIRED;
    end else begin
      status = {1'b0, context3[66:64]};
    end
  end

  assign data = context3[74] ? {16'b0, addr} : context3[63:0];

  assign result_valid = valid3;
  assign result_index = context3[73:67];
  assign result_retire = context3[74];
  assign result_send = !(bad0 && bad1);
  assign result_hdr = {data, ret, tag, status};
  assign result_corrected = corrected0 || corrected1;
  assign result_uncorrectable = bad0 || bad1;
  assign result_poison = bad0 && bad1;

endmodule
