// Scheduler tile: entry array, wakeup, age-ordered select and issue register.
module rs_tile #(
  parameter int ENTRIES = 12
) (
  // CLOCKS AND RESET
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_n,

  // DISPATCH
  input  logic        disp_valid,
  input  logic [7:0]  disp_opcode,
  input  logic [8:0]  disp_dst_tag,
  input  logic [8:0]  disp_src1_tag,
  input  logic        disp_src1_ready,
  input  logic [63:0] disp_src1_value,
  input  logic [8:0]  disp_src2_tag,
  input  logic        disp_src2_ready,
  input  logic [63:0] disp_src2_value,

  // RESULT BUSES
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,

  // WAKEUP AND GRANT
  input  logic [7:0]  wake_valid,
  input  logic [71:0] wake_tag,
  output logic        grant_valid,
  output logic [8:0]  grant_tag,

  // ISSUE
  output logic        issue_valid,
  output logic [7:0]  issue_opcode,
  output logic [8:0]  issue_dst_tag,
  output logic [8:0]  issue_src1_tag,
  output logic        issue_src1_bypass,
  output logic [63:0] issue_src1_value,
  output logic [8:0]  issue_src2_tag,
  output logic        issue_src2_bypass,
  output logic [63:0] issue_src2_value,

  // CONTROL
  input  logic        issue_disable,
  output logic        credit_return,
  output logic [4:0]  occupancy,

  // TEST
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
