// Dispatch lane register, holding one accepted operation for a single cycle.
module rs_dispatch_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DISPATCH PORT LANE
  input  logic         disp_valid,
  input  logic [7:0]   accept,            // one-hot target tile, zero when dropped
  input  logic [7:0]   disp_opcode,
  input  logic [8:0]   disp_dst_tag,
  input  logic [8:0]   disp_src1_tag,
  input  logic         disp_src1_ready,
  input  logic [63:0]  disp_src1_value,
  input  logic [8:0]   disp_src2_tag,
  input  logic         disp_src2_ready,
  input  logic [63:0]  disp_src2_value,

  // REGISTERED RESULT BUSES
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,

  // LANE REGISTER
  output logic [7:0]   lane_select,
  output logic [7:0]   lane_opcode,
  output logic [8:0]   lane_dst_tag,
  output logic [8:0]   lane_src1_tag,
  output logic         lane_src1_ready,
  output logic [63:0]  lane_src1_value,
  output logic [8:0]   lane_src2_tag,
  output logic         lane_src2_ready,
  output logic [63:0]  lane_src2_value
);

  logic        data_clk;
  logic        src1_ready;
  logic [63:0] src1_value;
  logic        src2_ready;
  logic [63:0] src2_value;

  // SOURCE CAPTURE
  rs_operand_capture u_src1_capture (
    .tag            (disp_src1_tag),
    .ready          (disp_src1_ready),
    .value          (disp_src1_value),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_value   (result_value),
    .captured_ready (src1_ready),
    .captured_value (src1_value)
  );

  rs_operand_capture u_src2_capture (
    .tag            (disp_src2_tag),
    .ready          (disp_src2_ready),
    .value          (disp_src2_value),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_value   (result_value),
    .captured_ready (src2_ready),
    .captured_value (src2_value)
  );

  // TILE SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= 8'd0;
    end else begin
      lane_select <= accept;
    end
  end

  // OPERATION FIELDS
  // The fields load for every valid lane, dropped or not, because only the select marks a taken lane.
  rs_clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (disp_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_opcode     <= disp_opcode;
    lane_dst_tag    <= disp_dst_tag;
    lane_src1_tag   <= disp_src1_tag;
    lane_src1_ready <= src1_ready;
    lane_src1_value <= src1_value;
    lane_src2_tag   <= disp_src2_tag;
    lane_src2_ready <= src2_ready;
    lane_src2_value <= src2_value;
  end

endmodule
