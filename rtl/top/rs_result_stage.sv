// Result-bus registers feeding the lane registers and every tile.
module rs_result_stage (
  input  logic [5:0]   bus_clk,           // clock of each bus register
  input  logic         rst_n,
  input  logic         scan_en,

  // RESULT PORTS
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,

  // REGISTERED RESULT BUSES
  output logic [5:0]   stage_valid,
  output logic [53:0]  stage_tag,
  output logic [383:0] stage_value
);

  for (genvar bus = 0; bus < 6; bus++) begin : gen_bus
    logic        data_clk;
    logic        valid_q;
    logic [8:0]  tag_q;
    logic [63:0] value_q;

    // VALID
    always_ff @(posedge bus_clk[bus]) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= result_valid[bus];
      end
    end

    // TAG AND VALUE
    // Tag and value load only with a valid result and need no reset, because they are ignored while valid is low.
    rs_clock_gate u_data_clock_gate (
      .clk         (bus_clk[bus]),
      .enable      (result_valid[bus]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      tag_q <= result_tag[bus*9 +: 9];
      value_q <= result_value[bus*64 +: 64];
    end

    assign stage_valid[bus] = valid_q;

    assign stage_tag[bus*9 +: 9] = tag_q;

    assign stage_value[bus*64 +: 64] = value_q;
  end

endmodule
