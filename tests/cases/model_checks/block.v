// A small block for the model-check test: an input through three buffers into a flop whose clock
// passes three buffers, and the flop's output through an inverter to an output.
module block(input clk, input a, output q);
  wire c1, c2, c3, d1, d2, d3, qn;
  BUFx2_ASAP7_75t_R cb1(.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R cb2(.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R cb3(.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R db1(.A(a), .Y(d1));
  BUFx2_ASAP7_75t_R db2(.A(d1), .Y(d2));
  BUFx2_ASAP7_75t_R db3(.A(d2), .Y(d3));
  DFFHQNx1_ASAP7_75t_R ff(.CLK(c3), .D(d3), .QN(qn));
  INVx1_ASAP7_75t_R oi(.A(qn), .Y(q));
endmodule
