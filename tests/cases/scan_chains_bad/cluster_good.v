module rs_cluster (core_clk,
    test_mode,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input test_mode;
 input scan_en;
 input [1:0] data_in;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire count_0_n;
 wire count_1_n;
 wire count_0;
 wire count_1;
 wire count_0_next;
 wire count_1_next;
 wire count_sum;
 wire select_func;
 wire \u_shift_clocks.u_shift_gate_0.enable ;
 wire \u_shift_clocks.u_shift_gate_1.enable ;
 wire \u_shift_clocks.u_shift_gate_2.enable ;
 wire \u_shift_clocks.u_shift_gate_3.enable ;
 wire \u_shift_clocks.shift_clk_0 ;
 wire \u_shift_clocks.shift_clk_1 ;
 wire \u_shift_clocks.shift_clk_2 ;
 wire \u_shift_clocks.shift_clk_3 ;
 wire clk_tile_0_a;
 wire clk_tile_0_b;
 wire clk_tile_1_a;
 wire clk_tile_1_b;
 wire clk_top_0;
 wire clk_top_1;
 wire clk_top_2;
 wire clk_top_3;
 wire clk_top_0_leaf;
 wire \head[0] ;
 wire \head[1] ;
 wire \head[2] ;
 wire \head[3] ;
 wire \head[4] ;
 wire \head[5] ;
 wire \head[6] ;
 wire \head[7] ;
 wire scan_in_2_buffered;
 wire head_5_delayed;

 DFFHQNx1_ASAP7_75t_L \u_shift_clocks.count[0]  (.CLK(core_clk),
    .D(count_0_next),
    .QN(count_0_n));
 DFFHQNx1_ASAP7_75t_L \u_shift_clocks.count[1]  (.CLK(core_clk),
    .D(count_1_next),
    .QN(count_1_n));
 INVx1_ASAP7_75t_L count_0_inverter (.A(count_0_n),
    .Y(count_0));
 INVx1_ASAP7_75t_L count_1_inverter (.A(count_1_n),
    .Y(count_1));
 AND2x2_ASAP7_75t_L count_0_gate (.A(test_mode),
    .B(count_0_n),
    .Y(count_0_next));
 XOR2x1_ASAP7_75t_R count_sum_gate (.A(count_0_n),
    .B(count_1_n),
    .Y(count_sum));
 AND2x2_ASAP7_75t_L count_1_gate (.A(test_mode),
    .B(count_sum),
    .Y(count_1_next));
 AND3x1_ASAP7_75t_L decode_0 (.A(test_mode),
    .B(count_1_n),
    .C(count_0_n),
    .Y(\u_shift_clocks.u_shift_gate_0.enable ));
 AND3x1_ASAP7_75t_L decode_1 (.A(test_mode),
    .B(count_1_n),
    .C(count_0),
    .Y(\u_shift_clocks.u_shift_gate_1.enable ));
 AND3x1_ASAP7_75t_L decode_2 (.A(test_mode),
    .B(count_1),
    .C(count_0_n),
    .Y(\u_shift_clocks.u_shift_gate_2.enable ));
 AND3x1_ASAP7_75t_L decode_3 (.A(test_mode),
    .B(count_1),
    .C(count_0),
    .Y(\u_shift_clocks.u_shift_gate_3.enable ));
 ICGx2_ASAP7_75t_R \u_shift_clocks.u_shift_gate_0.u_icg  (.CLK(core_clk),
    .ENA(\u_shift_clocks.u_shift_gate_0.enable ),
    .SE(1'b0),
    .GCLK(\u_shift_clocks.shift_clk_0 ));
 ICGx2_ASAP7_75t_R \u_shift_clocks.u_shift_gate_1.u_icg  (.CLK(core_clk),
    .ENA(\u_shift_clocks.u_shift_gate_1.enable ),
    .SE(1'b0),
    .GCLK(\u_shift_clocks.shift_clk_1 ));
 ICGx2_ASAP7_75t_R \u_shift_clocks.u_shift_gate_2.u_icg  (.CLK(core_clk),
    .ENA(\u_shift_clocks.u_shift_gate_2.enable ),
    .SE(1'b0),
    .GCLK(\u_shift_clocks.shift_clk_2 ));
 ICGx2_ASAP7_75t_R \u_shift_clocks.u_shift_gate_3.u_icg  (.CLK(core_clk),
    .ENA(\u_shift_clocks.u_shift_gate_3.enable ),
    .SE(1'b0),
    .GCLK(\u_shift_clocks.shift_clk_3 ));

 INVx2_ASAP7_75t_R select_inverter (.A(test_mode),
    .Y(select_func));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_tile_0_a.u_mux  (.A1(core_clk),
    .A2(select_func),
    .B1(\u_shift_clocks.shift_clk_0 ),
    .B2(test_mode),
    .Y(clk_tile_0_a));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_tile_0_b.u_mux  (.A1(core_clk),
    .A2(select_func),
    .B1(\u_shift_clocks.shift_clk_2 ),
    .B2(test_mode),
    .Y(clk_tile_0_b));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_tile_1_a.u_mux  (.A1(core_clk),
    .A2(select_func),
    .B1(\u_shift_clocks.shift_clk_1 ),
    .B2(test_mode),
    .Y(clk_tile_1_a));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_tile_1_b.u_mux  (.A1(core_clk),
    .A2(select_func),
    .B1(\u_shift_clocks.shift_clk_3 ),
    .B2(test_mode),
    .Y(clk_tile_1_b));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_top_0.u_mux  (.A1(select_func),
    .A2(core_clk),
    .B1(test_mode),
    .B2(\u_shift_clocks.shift_clk_0 ),
    .Y(clk_top_0));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_top_1.u_mux  (.A1(core_clk),
    .A2(select_func),
    .B1(\u_shift_clocks.shift_clk_1 ),
    .B2(test_mode),
    .Y(clk_top_1));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_top_2.u_mux  (.A1(core_clk),
    .A2(select_func),
    .B1(\u_shift_clocks.shift_clk_2 ),
    .B2(test_mode),
    .Y(clk_top_2));
 AO22x2_ASAP7_75t_R \u_shift_clocks.u_clock_mux_top_3.u_mux  (.A1(core_clk),
    .A2(select_func),
    .B1(\u_shift_clocks.shift_clk_3 ),
    .B2(test_mode),
    .Y(clk_top_3));
 BUFx4_ASAP7_75t_L clk_top_0_buffer (.A(clk_top_0),
    .Y(clk_top_0_leaf));

 SDFHx1_ASAP7_75t_L \u_head.segment[0]$_DFF_P_  (.CLK(clk_top_0_leaf),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\head[0] ));
 SDFHx1_ASAP7_75t_L \u_head.segment[1]$_DFF_P_  (.CLK(clk_top_0_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(\head[1] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]),
    .Y(scan_in_2_buffered));
 SDFHx1_ASAP7_75t_L \u_head.segment[2]$_DFF_P_  (.CLK(clk_top_2),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in_2_buffered),
    .QN(\head[2] ));
 SDFHx1_ASAP7_75t_L \u_head.segment[3]$_DFF_P_  (.CLK(clk_top_2),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(\head[3] ));
 SDFHx1_ASAP7_75t_L \u_head.segment[4]$_DFF_P_  (.CLK(clk_top_1),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(\head[4] ));
 SDFHx1_ASAP7_75t_L \u_head.segment[5]$_DFF_P_  (.CLK(clk_top_1),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(\head[5] ));
 HB1xp67_ASAP7_75t_R hold_head_5 (.A(\head[5] ),
    .Y(head_5_delayed));
 SDFHx1_ASAP7_75t_L \u_head.segment[6]$_DFF_P_  (.CLK(clk_top_3),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(\head[6] ));
 SDFHx1_ASAP7_75t_L \u_head.segment[7]$_DFF_P_  (.CLK(clk_top_3),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(\head[7] ));

 rs_tile u_tile_0 (.clk_a(clk_tile_0_a),
    .clk_b(clk_tile_0_b),
    .scan_en(scan_en),
    .data_in(data_in),
    .scan_in({\head[3] ,
    \head[2] ,
    \head[1] ,
    \head[0] }),
    .scan_out({scan_out[3],
    scan_out[2],
    scan_out[1],
    scan_out[0]}));
 rs_tile u_tile_1 (.clk_a(clk_tile_1_a),
    .clk_b(clk_tile_1_b),
    .scan_en(scan_en),
    .data_in({data_in[0],
    data_in[1]}),
    .scan_in({\head[7] ,
    \head[6] ,
    head_5_delayed,
    \head[4] }),
    .scan_out(scan_out[7:4]));
endmodule
