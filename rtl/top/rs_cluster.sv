// Integer scheduler cluster: dispatch router, result-bus stage, eight tiles, AHB registers and shift clocks.
module rs_cluster (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // DISPATCH FROM RENAME
  input  logic [5:0]   disp_valid,
  input  logic [17:0]  disp_tile,
  input  logic [47:0]  disp_opcode,
  input  logic [53:0]  disp_dst_tag,
  input  logic [53:0]  disp_src1_tag,
  input  logic [5:0]   disp_src1_ready,
  input  logic [383:0] disp_src1_value,
  input  logic [53:0]  disp_src2_tag,
  input  logic [5:0]   disp_src2_ready,
  input  logic [383:0] disp_src2_value,
  output logic [7:0]   disp_credit,

  // RESULT BUSES FROM EXECUTION
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,

  // ISSUE PORTS, ONE PER TILE
  output logic [7:0]   issue_valid,
  output logic [63:0]  issue_opcode,
  output logic [71:0]  issue_dst_tag,
  output logic [71:0]  issue_src1_tag,
  output logic [7:0]   issue_src1_bypass,
  output logic [511:0] issue_src1_value,
  output logic [71:0]  issue_src2_tag,
  output logic [7:0]   issue_src2_bypass,
  output logic [511:0] issue_src2_value,

  // AHB-LITE SLAVE
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

endmodule
