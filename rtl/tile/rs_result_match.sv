// Compare of one operand tag with the registered result buses.
module rs_result_match (
  input  logic [8:0]   tag,
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,
  output logic         hit,
  output logic [63:0]  data
);

  localparam int BUSES = 6;

  logic [BUSES-1:0] bus_hit;

  // TAG COMPARE
  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      bus_hit[bus] = result_valid[bus] & (result_tag[bus*9 +: 9] == tag);
    end
  end

  assign hit = |bus_hit;

  // VALUE SELECT
  // Two buses with one tag give the OR of their values, which execution never sends
  always_comb begin
    data = '0;
    for (int bus = 0; bus < BUSES; bus++) begin
      data = data | ({64{bus_hit[bus]}} & result_value[bus*64 +: 64]);
    end
  end

endmodule
