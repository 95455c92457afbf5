// Scan shift phase generation and the clock muxes of the tiles, the top's flop groups and the fabric logic.
module rs_shift_clocks (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic test_mode,

  // TILE CLOCKS
  output logic clk_tile_0_a,
  output logic clk_tile_0_b,
  output logic clk_tile_1_a,
  output logic clk_tile_1_b,
  output logic clk_tile_2_a,
  output logic clk_tile_2_b,
  output logic clk_tile_3_a,
  output logic clk_tile_3_b,
  output logic clk_tile_4_a,
  output logic clk_tile_4_b,
  output logic clk_tile_5_a,
  output logic clk_tile_5_b,
  output logic clk_tile_6_a,
  output logic clk_tile_6_b,
  output logic clk_tile_7_a,
  output logic clk_tile_7_b,

  // TOP CLOCKS
  output logic clk_top_0,
  output logic clk_top_1,
  output logic clk_top_2,
  output logic clk_top_3,
  output logic clk_fabric
);

  logic [1:0] phase_count;
  logic [3:0] phase_enable;
  logic       shift_clk_0;
  logic       shift_clk_1;
  logic       shift_clk_2;
  logic       shift_clk_3;

  // PHASE COUNTER
  // These two flops make the shift clocks, so they are left out of the scan chains.
  always_ff @(posedge core_clk) begin
    if (!test_mode) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  // PHASE DECODE
  // The gate latches the enable while core_clk is low, so phase p pulses on the edge after the count reaches p.
  // The first edge in test mode is therefore a phase 0 pulse, and no phase toggles in functional mode.
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      phase_enable[phase] = test_mode && (phase_count == 2'(phase));
    end
  end

  // PHASE GATES
  rs_clock_gate u_shift_gate_0 (
    .clk         (core_clk),
    .enable      (phase_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk_0)
  );

  rs_clock_gate u_shift_gate_1 (
    .clk         (core_clk),
    .enable      (phase_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk_1)
  );

  rs_clock_gate u_shift_gate_2 (
    .clk         (core_clk),
    .enable      (phase_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk_2)
  );

  rs_clock_gate u_shift_gate_3 (
    .clk         (core_clk),
    .enable      (phase_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk_3)
  );

  // TILE CLOCK MUXES
  // Even tiles shift on phases 0 and 2, odd tiles on phases 1 and 3.
  rs_clock_mux u_clock_mux_tile_0_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_0),
    .select_test (test_mode),
    .clk_out     (clk_tile_0_a)
  );

  rs_clock_mux u_clock_mux_tile_0_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_2),
    .select_test (test_mode),
    .clk_out     (clk_tile_0_b)
  );

  rs_clock_mux u_clock_mux_tile_1_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_1),
    .select_test (test_mode),
    .clk_out     (clk_tile_1_a)
  );

  rs_clock_mux u_clock_mux_tile_1_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_3),
    .select_test (test_mode),
    .clk_out     (clk_tile_1_b)
  );

  rs_clock_mux u_clock_mux_tile_2_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_0),
    .select_test (test_mode),
    .clk_out     (clk_tile_2_a)
  );

  rs_clock_mux u_clock_mux_tile_2_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_2),
    .select_test (test_mode),
    .clk_out     (clk_tile_2_b)
  );

  rs_clock_mux u_clock_mux_tile_3_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_1),
    .select_test (test_mode),
    .clk_out     (clk_tile_3_a)
  );

  rs_clock_mux u_clock_mux_tile_3_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_3),
    .select_test (test_mode),
    .clk_out     (clk_tile_3_b)
  );

  rs_clock_mux u_clock_mux_tile_4_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_0),
    .select_test (test_mode),
    .clk_out     (clk_tile_4_a)
  );

  rs_clock_mux u_clock_mux_tile_4_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_2),
    .select_test (test_mode),
    .clk_out     (clk_tile_4_b)
  );

  rs_clock_mux u_clock_mux_tile_5_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_1),
    .select_test (test_mode),
    .clk_out     (clk_tile_5_a)
  );

  rs_clock_mux u_clock_mux_tile_5_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_3),
    .select_test (test_mode),
    .clk_out     (clk_tile_5_b)
  );

  rs_clock_mux u_clock_mux_tile_6_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_0),
    .select_test (test_mode),
    .clk_out     (clk_tile_6_a)
  );

  rs_clock_mux u_clock_mux_tile_6_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_2),
    .select_test (test_mode),
    .clk_out     (clk_tile_6_b)
  );

  rs_clock_mux u_clock_mux_tile_7_a (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_1),
    .select_test (test_mode),
    .clk_out     (clk_tile_7_a)
  );

  rs_clock_mux u_clock_mux_tile_7_b (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_3),
    .select_test (test_mode),
    .clk_out     (clk_tile_7_b)
  );

  // TOP CLOCK MUXES
  rs_clock_mux u_clock_mux_top_0 (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_0),
    .select_test (test_mode),
    .clk_out     (clk_top_0)
  );

  rs_clock_mux u_clock_mux_top_1 (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_1),
    .select_test (test_mode),
    .clk_out     (clk_top_1)
  );

  rs_clock_mux u_clock_mux_top_2 (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_2),
    .select_test (test_mode),
    .clk_out     (clk_top_2)
  );

  rs_clock_mux u_clock_mux_top_3 (
    .clk_func    (core_clk),
    .clk_test    (shift_clk_3),
    .select_test (test_mode),
    .clk_out     (clk_top_3)
  );

  // FABRIC CLOCK MUX
  // The fabric flops shift on phase 3, whose core group of the top is the smallest.
  rs_clock_mux u_clock_mux_fabric (
    .clk_func    (fabric_clk),
    .clk_test    (shift_clk_3),
    .select_test (test_mode),
    .clk_out     (clk_fabric)
  );

endmodule
