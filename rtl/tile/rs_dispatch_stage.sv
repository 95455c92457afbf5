// Dispatch register of the tile, with result and grant capture on both sides and the entry write.
module rs_dispatch_stage #(
  parameter int ENTRIES = 13
) (
  // CLOCKS AND RESET
  input  logic               clk_a,
  input  logic               clk_b,
  input  logic               rst_n,
  input  logic               scan_en,

  // DISPATCH PINS
  input  logic               disp_valid,
  input  logic [7:0]         disp_opcode,
  input  logic [8:0]         disp_dst_tag,
  input  logic [8:0]         disp_src1_tag,
  input  logic               disp_src1_ready,
  input  logic [63:0]        disp_src1_value,
  input  logic [8:0]         disp_src2_tag,
  input  logic               disp_src2_ready,
  input  logic [63:0]        disp_src2_value,

  // RESULTS AND GRANTS
  input  logic [5:0]         result_valid,
  input  logic [53:0]        result_tag,
  input  logic [383:0]       result_value,
  input  logic [7:0]         wake_valid,
  input  logic [71:0]        wake_tag,

  // ENTRY WRITE
  input  logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] write,
  output logic [7:0]         write_opcode,
  output logic [8:0]         write_dst_tag,
  output logic [8:0]         write_src1_tag,
  output logic               write_src1_ready,
  output logic               write_src1_woken,
  output logic [63:0]        write_src1_value,
  output logic [8:0]         write_src2_tag,
  output logic               write_src2_ready,
  output logic               write_src2_woken,
  output logic [63:0]        write_src2_value
);

  logic        input_src1_result_hit;
  logic [63:0] input_src1_result_data;
  logic        input_src1_grant_hit;
  logic        input_src2_result_hit;
  logic [63:0] input_src2_result_data;
  logic        input_src2_grant_hit;

  logic        valid;
  logic        src1_ready;
  logic        src1_woken;
  logic [63:0] src1_value;
  logic        src2_ready;
  logic        src2_woken;
  logic [63:0] src2_value;
  logic        fields_a_clk;
  logic        fields_b_clk;

  logic        src1_result_hit;
  logic [63:0] src1_result_data;
  logic        src1_grant_hit;
  logic        src2_result_hit;
  logic [63:0] src2_result_data;
  logic        src2_grant_hit;

  // CAPTURE AT THE PINS
  rs_result_match u_input_src1_result (
    .tag          (disp_src1_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .hit          (input_src1_result_hit),
    .data         (input_src1_result_data)
  );

  rs_grant_match u_input_src1_grant (
    .tag        (disp_src1_tag),
    .wake_valid (wake_valid),
    .wake_tag   (wake_tag),
    .hit        (input_src1_grant_hit)
  );

  rs_result_match u_input_src2_result (
    .tag          (disp_src2_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .hit          (input_src2_result_hit),
    .data         (input_src2_result_data)
  );

  rs_grant_match u_input_src2_grant (
    .tag        (disp_src2_tag),
    .wake_valid (wake_valid),
    .wake_tag   (wake_tag),
    .hit        (input_src2_grant_hit)
  );

  // DISPATCH REGISTER STATE
  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      src1_ready <= 1'b0;
      src1_woken <= 1'b0;
    end else begin
      valid      <= disp_valid;
      src1_ready <= disp_src1_ready | input_src1_result_hit | input_src1_grant_hit;
      src1_woken <= ~disp_src1_ready & ~input_src1_result_hit & input_src1_grant_hit;
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_n) begin
      src2_ready <= 1'b0;
      src2_woken <= 1'b0;
    end else begin
      src2_ready <= disp_src2_ready | input_src2_result_hit | input_src2_grant_hit;
      src2_woken <= ~disp_src2_ready & ~input_src2_result_hit & input_src2_grant_hit;
    end
  end

  // DISPATCH REGISTER FIELDS
  rs_clock_gate u_fields_a_gate (
    .clk         (clk_a),
    .enable      (disp_valid),
    .test_enable (scan_en),
    .gated_clk   (fields_a_clk)
  );

  rs_clock_gate u_fields_b_gate (
    .clk         (clk_b),
    .enable      (disp_valid),
    .test_enable (scan_en),
    .gated_clk   (fields_b_clk)
  );

  always_ff @(posedge fields_a_clk) begin
    write_opcode   <= disp_opcode;
    write_src1_tag <= disp_src1_tag;
    if (disp_src1_ready) begin
      src1_value <= disp_src1_value;
    end else begin
      src1_value <= input_src1_result_data;
    end
  end

  always_ff @(posedge fields_b_clk) begin
    write_dst_tag  <= disp_dst_tag;
    write_src2_tag <= disp_src2_tag;
    if (disp_src2_ready) begin
      src2_value <= disp_src2_value;
    end else begin
      src2_value <= input_src2_result_data;
    end
  end

  // CAPTURE AT THE ENTRY WRITE
  rs_result_match u_src1_result (
    .tag          (write_src1_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .hit          (src1_result_hit),
    .data         (src1_result_data)
  );

  rs_grant_match u_src1_grant (
    .tag        (write_src1_tag),
    .wake_valid (wake_valid),
    .wake_tag   (wake_tag),
    .hit        (src1_grant_hit)
  );

  rs_result_match u_src2_result (
    .tag          (write_src2_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .hit          (src2_result_hit),
    .data         (src2_result_data)
  );

  rs_grant_match u_src2_grant (
    .tag        (write_src2_tag),
    .wake_valid (wake_valid),
    .wake_tag   (wake_tag),
    .hit        (src2_grant_hit)
  );

  // A held operand keeps its value and ignores every match
  always_comb begin
    write_src1_ready = src1_ready | src1_result_hit | src1_grant_hit;
    write_src1_woken = (src1_woken | (~src1_ready & src1_grant_hit)) & ~src1_result_hit;
    write_src1_value = (src1_ready & ~src1_woken) ? src1_value : src1_result_data;

    write_src2_ready = src2_ready | src2_result_hit | src2_grant_hit;
    write_src2_woken = (src2_woken | (~src2_ready & src2_grant_hit)) & ~src2_result_hit;
    write_src2_value = (src2_ready & ~src2_woken) ? src2_value : src2_result_data;
  end

  // LOWEST FREE ENTRY
  always_comb begin
    logic free_below;
    free_below = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      write[index] = valid & ~entry_valid[index] & ~free_below;
      free_below = free_below | ~entry_valid[index];
    end
  end

endmodule
