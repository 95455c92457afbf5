module gated (clk, scan_en, scan_in, enable, d, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input enable;
  input d;
  output scan_out;
  wire gated_clk;
  wire q0;
  wire q1;

  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q0));
  ICGx2_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R u_last (.CLK(clk), .D(d), .SE(scan_en), .SI(q1), .QN(scan_out));
endmodule
