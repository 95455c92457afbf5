// Scheduler entry holding one operation and its two source operands.
module rs_entry (
  // CLOCKS AND RESET
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         rst_n,
  input  logic         scan_en,

  // DISPATCH WRITE
  input  logic         write,
  input  logic [7:0]   write_opcode,
  input  logic [8:0]   write_dst_tag,
  input  logic [8:0]   write_src1_tag,
  input  logic         write_src1_ready,
  input  logic         write_src1_woken,
  input  logic [63:0]  write_src1_value,
  input  logic [8:0]   write_src2_tag,
  input  logic         write_src2_ready,
  input  logic         write_src2_woken,
  input  logic [63:0]  write_src2_value,

  // SELECT
  input  logic         pick,
  output logic         request,

  // RESULTS AND GRANTS
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,
  input  logic [7:0]   wake_valid,
  input  logic [71:0]  wake_tag,

  // CONTENTS
  output logic         valid,
  output logic [7:0]   opcode,
  output logic [8:0]   dst_tag,
  output logic [8:0]   src1_tag,
  output logic         src1_woken,
  output logic [63:0]  src1_value,
  output logic [8:0]   src2_tag,
  output logic         src2_woken,
  output logic [63:0]  src2_value
);

  logic src1_ready;
  logic src2_ready;
  logic fields_a_clk;
  logic fields_b_clk;

  // VALID
  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (pick) begin
      valid <= 1'b0;
    end
  end

  assign request = valid & src1_ready & src2_ready;

  // OPERATION FIELDS
  rs_clock_gate u_fields_a_gate (
    .clk         (clk_a),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (fields_a_clk)
  );

  rs_clock_gate u_fields_b_gate (
    .clk         (clk_b),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (fields_b_clk)
  );

  always_ff @(posedge fields_a_clk) begin
    opcode   <= write_opcode;
    src1_tag <= write_src1_tag;
  end

  always_ff @(posedge fields_b_clk) begin
    dst_tag  <= write_dst_tag;
    src2_tag <= write_src2_tag;
  end

  // SOURCE OPERANDS
  rs_operand u_src1 (
    .clk          (clk_a),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid),
    .tag          (src1_tag),
    .write        (write),
    .write_ready  (write_src1_ready),
    .write_woken  (write_src1_woken),
    .write_value  (write_src1_value),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .wake_valid   (wake_valid),
    .wake_tag     (wake_tag),
    .ready        (src1_ready),
    .woken        (src1_woken),
    .value        (src1_value)
  );

  rs_operand u_src2 (
    .clk          (clk_b),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid),
    .tag          (src2_tag),
    .write        (write),
    .write_ready  (write_src2_ready),
    .write_woken  (write_src2_woken),
    .write_value  (write_src2_value),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .wake_valid   (wake_valid),
    .wake_tag     (wake_tag),
    .ready        (src2_ready),
    .woken        (src2_woken),
    .value        (src2_value)
  );

endmodule
