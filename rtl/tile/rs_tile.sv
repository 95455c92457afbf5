// Scheduler tile: entry array, wakeup, age-ordered select and issue register.
module rs_tile #(
  parameter int ENTRIES = 13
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

  localparam int CREDIT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]       write;
  logic [7:0]               write_opcode;
  logic [8:0]               write_dst_tag;
  logic [8:0]               write_src1_tag;
  logic                     write_src1_ready;
  logic                     write_src1_woken;
  logic [63:0]              write_src1_value;
  logic [8:0]               write_src2_tag;
  logic                     write_src2_ready;
  logic                     write_src2_woken;
  logic [63:0]              write_src2_value;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_request;
  logic [ENTRIES-1:0][7:0]  entry_opcode;
  logic [ENTRIES-1:0][8:0]  entry_dst_tag;
  logic [ENTRIES-1:0][8:0]  entry_src1_tag;
  logic [ENTRIES-1:0]       entry_src1_woken;
  logic [ENTRIES-1:0][63:0] entry_src1_value;
  logic [ENTRIES-1:0][8:0]  entry_src2_tag;
  logic [ENTRIES-1:0]       entry_src2_woken;
  logic [ENTRIES-1:0][63:0] entry_src2_value;

  logic [ENTRIES-1:0]       oldest;
  logic [ENTRIES-1:0]       pick;
  logic                     picked;

  logic [CREDIT_BITS-1:0]   credit_count;    // credits owed to the router
  logic                     written;

  // DISPATCH
  rs_dispatch_stage #(
    .ENTRIES (ENTRIES)
  ) u_dispatch (
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_opcode      (disp_opcode),
    .disp_dst_tag     (disp_dst_tag),
    .disp_src1_tag    (disp_src1_tag),
    .disp_src1_ready  (disp_src1_ready),
    .disp_src1_value  (disp_src1_value),
    .disp_src2_tag    (disp_src2_tag),
    .disp_src2_ready  (disp_src2_ready),
    .disp_src2_value  (disp_src2_value),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_value     (result_value),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag),
    .entry_valid      (entry_valid),
    .write            (write),
    .write_opcode     (write_opcode),
    .write_dst_tag    (write_dst_tag),
    .write_src1_tag   (write_src1_tag),
    .write_src1_ready (write_src1_ready),
    .write_src1_woken (write_src1_woken),
    .write_src1_value (write_src1_value),
    .write_src2_tag   (write_src2_tag),
    .write_src2_ready (write_src2_ready),
    .write_src2_woken (write_src2_woken),
    .write_src2_value (write_src2_value)
  );

  // ENTRY ARRAY
  for (genvar index = 0; index < ENTRIES; index++) begin : entry
    rs_entry u_entry (
      .clk_a            (clk_a),
      .clk_b            (clk_b),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write            (write[index]),
      .write_opcode     (write_opcode),
      .write_dst_tag    (write_dst_tag),
      .write_src1_tag   (write_src1_tag),
      .write_src1_ready (write_src1_ready),
      .write_src1_woken (write_src1_woken),
      .write_src1_value (write_src1_value),
      .write_src2_tag   (write_src2_tag),
      .write_src2_ready (write_src2_ready),
      .write_src2_woken (write_src2_woken),
      .write_src2_value (write_src2_value),
      .pick             (pick[index]),
      .request          (entry_request[index]),
      .result_valid     (result_valid),
      .result_tag       (result_tag),
      .result_value     (result_value),
      .wake_valid       (wake_valid),
      .wake_tag         (wake_tag),
      .valid            (entry_valid[index]),
      .opcode           (entry_opcode[index]),
      .dst_tag          (entry_dst_tag[index]),
      .src1_tag         (entry_src1_tag[index]),
      .src1_woken       (entry_src1_woken[index]),
      .src1_value       (entry_src1_value[index]),
      .src2_tag         (entry_src2_tag[index]),
      .src2_woken       (entry_src2_woken[index]),
      .src2_value       (entry_src2_value[index])
    );
  end

  // SELECT
  rs_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .rst_n         (rst_n),
    .issue_disable (issue_disable),
    .request       (entry_request),
    .write         (write),
    .oldest        (oldest),
    .pick          (pick)
  );

  // ISSUE
  rs_issue_stage #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk_a             (clk_a),
    .clk_b             (clk_b),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_disable     (issue_disable),
    .oldest            (oldest),
    .pick              (pick),
    .entry_opcode      (entry_opcode),
    .entry_dst_tag     (entry_dst_tag),
    .entry_src1_tag    (entry_src1_tag),
    .entry_src1_woken  (entry_src1_woken),
    .entry_src1_value  (entry_src1_value),
    .entry_src2_tag    (entry_src2_tag),
    .entry_src2_woken  (entry_src2_woken),
    .entry_src2_value  (entry_src2_value),
    .picked            (picked),
    .grant_valid       (grant_valid),
    .grant_tag         (grant_tag),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_value      (result_value),
    .issue_valid       (issue_valid),
    .issue_opcode      (issue_opcode),
    .issue_dst_tag     (issue_dst_tag),
    .issue_src1_tag    (issue_src1_tag),
    .issue_src1_bypass (issue_src1_bypass),
    .issue_src1_value  (issue_src1_value),
    .issue_src2_tag    (issue_src2_tag),
    .issue_src2_bypass (issue_src2_bypass),
    .issue_src2_value  (issue_src2_value)
  );

  // CREDITS
  assign credit_return = rst_n & (credit_count != '0);

  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(ENTRIES);
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(picked) - CREDIT_BITS'(credit_return);
    end
  end

  // OCCUPANCY
  assign written = |write;

  always_ff @(posedge clk_b) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 5'(written) - 5'(picked);
    end
  end

  // TEST
  assign scan_out = '0;

endmodule
