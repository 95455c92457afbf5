// Issue register loaded with the picked entry, taking results of the pick cycle.
module rs_issue_stage #(
  parameter int ENTRIES = 13
) (
  // CLOCKS AND RESET
  input  logic                     clk_a,
  input  logic                     clk_b,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     issue_disable,

  // PICKED ENTRY
  input  logic [ENTRIES-1:0]       oldest,
  input  logic [ENTRIES-1:0]       pick,
  input  logic [ENTRIES-1:0][7:0]  entry_opcode,
  input  logic [ENTRIES-1:0][8:0]  entry_dst_tag,
  input  logic [ENTRIES-1:0][8:0]  entry_src1_tag,
  input  logic [ENTRIES-1:0]       entry_src1_woken,
  input  logic [ENTRIES-1:0][63:0] entry_src1_value,
  input  logic [ENTRIES-1:0][8:0]  entry_src2_tag,
  input  logic [ENTRIES-1:0]       entry_src2_woken,
  input  logic [ENTRIES-1:0][63:0] entry_src2_value,
  output logic                     picked,

  // GRANT
  output logic                     grant_valid,
  output logic [8:0]               grant_tag,

  // RESULTS
  input  logic [5:0]               result_valid,
  input  logic [53:0]              result_tag,
  input  logic [383:0]             result_value,

  // ISSUE PORT
  output logic                     issue_valid,
  output logic [7:0]               issue_opcode,
  output logic [8:0]               issue_dst_tag,
  output logic [8:0]               issue_src1_tag,
  output logic                     issue_src1_bypass,
  output logic [63:0]              issue_src1_value,
  output logic [8:0]               issue_src2_tag,
  output logic                     issue_src2_bypass,
  output logic [63:0]              issue_src2_value
);

  logic [7:0]  picked_opcode;
  logic [8:0]  picked_dst_tag;
  logic [8:0]  picked_src1_tag;
  logic        picked_src1_woken;
  logic [63:0] picked_src1_value;
  logic [8:0]  picked_src2_tag;
  logic        picked_src2_woken;
  logic [63:0] picked_src2_value;

  logic        src1_result_hit;
  logic [63:0] src1_result_data;
  logic        src2_result_hit;
  logic [63:0] src2_result_data;

  logic [8:0]  oldest_dst_tag;
  logic        oldest_grants;

  logic        load;
  logic        fields_a_clk;
  logic        fields_b_clk;

  // PICKED ENTRY MUX
  always_comb begin
    picked_opcode     = '0;
    picked_dst_tag    = '0;
    picked_src1_tag   = '0;
    picked_src1_woken = 1'b0;
    picked_src1_value = '0;
    picked_src2_tag   = '0;
    picked_src2_woken = 1'b0;
    picked_src2_value = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      picked_opcode     = picked_opcode | ({8{pick[index]}} & entry_opcode[index]);
      picked_dst_tag    = picked_dst_tag | ({9{pick[index]}} & entry_dst_tag[index]);
      picked_src1_tag   = picked_src1_tag | ({9{pick[index]}} & entry_src1_tag[index]);
      picked_src1_woken = picked_src1_woken | (pick[index] & entry_src1_woken[index]);
      picked_src1_value = picked_src1_value | ({64{pick[index]}} & entry_src1_value[index]);
      picked_src2_tag   = picked_src2_tag | ({9{pick[index]}} & entry_src2_tag[index]);
      picked_src2_woken = picked_src2_woken | (pick[index] & entry_src2_woken[index]);
      picked_src2_value = picked_src2_value | ({64{pick[index]}} & entry_src2_value[index]);
    end
  end

  assign picked = |pick;

  // GRANT
  // Multi-cycle and no-destination operations broadcast no grant
  always_comb begin
    oldest_dst_tag = '0;
    oldest_grants = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      oldest_dst_tag = oldest_dst_tag | ({9{oldest[index]}} & entry_dst_tag[index]);
      oldest_grants = oldest_grants | (oldest[index] & ~entry_opcode[index][7] & ~entry_opcode[index][6]);
    end
  end

  assign grant_valid = oldest_grants & ~issue_disable;
  assign grant_tag = oldest_dst_tag;

  // RESULT FORWARD
  rs_result_match u_src1_result (
    .tag          (picked_src1_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .hit          (src1_result_hit),
    .data         (src1_result_data)
  );

  rs_result_match u_src2_result (
    .tag          (picked_src2_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .hit          (src2_result_hit),
    .data         (src2_result_data)
  );

  // ISSUE VALID
  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= picked;
    end
  end

  // ISSUE FIELDS
  // The fields hold between picks. Reset opens the gates, and the entries are empty
  // from the second reset cycle on, so the fields load zero.
  assign load = picked | ~rst_n;

  rs_clock_gate u_fields_a_gate (
    .clk         (clk_a),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (fields_a_clk)
  );

  rs_clock_gate u_fields_b_gate (
    .clk         (clk_b),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (fields_b_clk)
  );

  // A granted operand with no result this cycle leaves as zero with its bypass flag
  always_ff @(posedge fields_a_clk) begin
    issue_opcode      <= picked_opcode;
    issue_src1_tag    <= picked_src1_tag;
    issue_src1_bypass <= picked_src1_woken & ~src1_result_hit;
    if (picked_src1_woken) begin
      issue_src1_value <= src1_result_data;
    end else begin
      issue_src1_value <= picked_src1_value;
    end
  end

  always_ff @(posedge fields_b_clk) begin
    issue_dst_tag     <= picked_dst_tag;
    issue_src2_tag    <= picked_src2_tag;
    issue_src2_bypass <= picked_src2_woken & ~src2_result_hit;
    if (picked_src2_woken) begin
      issue_src2_value <= src2_result_data;
    end else begin
      issue_src2_value <= picked_src2_value;
    end
  end

endmodule
