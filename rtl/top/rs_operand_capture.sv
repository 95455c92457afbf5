// Source operand capture from the registered result buses, ahead of a lane register.
module rs_operand_capture (
  input  logic [8:0]   tag,
  input  logic         ready,
  input  logic [63:0]  value,
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,
  output logic         captured_ready,
  output logic [63:0]  captured_value
);

  logic [5:0]  match;
  logic [63:0] match_value;

  // TAG COMPARE
  always_comb begin
    for (int bus = 0; bus < 6; bus++) begin
      match[bus] = result_valid[bus] && (result_tag[bus*9 +: 9] == tag);
    end
  end

  // MATCHING VALUES
  // Two buses carrying one tag give the OR of their values, a case that execution never produces.
  always_comb begin
    match_value = '0;
    for (int bus = 0; bus < 6; bus++) begin
      match_value = match_value | (result_value[bus*64 +: 64] & {64{match[bus]}});
    end
  end

  // CAPTURE
  assign captured_ready = ready || (match != 6'd0);

  assign captured_value = (!ready && (match != 6'd0)) ? match_value : value;

endmodule
