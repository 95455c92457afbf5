// Source operand of one entry, with its WAIT, GRANT or HAVE state and captured value.
module rs_operand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ENTRY
  input  logic         valid,
  input  logic [8:0]   tag,

  // DISPATCH WRITE
  input  logic         write,
  input  logic         write_ready,
  input  logic         write_woken,
  input  logic [63:0]  write_value,

  // RESULTS AND GRANTS
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,
  input  logic [7:0]   wake_valid,
  input  logic [71:0]  wake_tag,

  // STATE
  output logic         ready,
  output logic         woken,         // ready by a grant only
  output logic [63:0]  value
);

  logic        result_hit;
  logic [63:0] result_data;
  logic        grant_hit;
  logic        have;
  logic        capture;
  logic        wake;
  logic        value_load;
  logic        value_clk;

  // MATCHES
  rs_result_match u_result_match (
    .tag          (tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .hit          (result_hit),
    .data         (result_data)
  );

  rs_grant_match u_grant_match (
    .tag        (tag),
    .wake_valid (wake_valid),
    .wake_tag   (wake_tag),
    .hit        (grant_hit)
  );

  // STATE UPDATE
  assign have = ready & ~woken;
  assign capture = valid & result_hit & ~have;
  assign wake = valid & grant_hit & ~ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      woken <= 1'b0;
    end else if (write) begin
      ready <= write_ready;
      woken <= write_woken;
    end else begin
      ready <= ready | capture | wake;
      woken <= (woken | wake) & ~capture;
    end
  end

  // VALUE REGISTER
  assign value_load = write | capture;

  rs_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (write) begin
      value <= write_value;
    end else begin
      value <= result_data;
    end
  end

endmodule
