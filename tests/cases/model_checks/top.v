// The block placed in a top, its input straight from a port (the model's checks are written for an
// input edge of no transition time, which this keeps) and its output through a buffer
module top(input clk, input a, output q);
  wire q1;
  block u(.clk(clk), .a(a), .q(q1));
  BUFx2_ASAP7_75t_R ob(.A(q1), .Y(q));
endmodule
