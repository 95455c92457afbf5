module rs_tile (clk_a,
    clk_b,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk_a;
 input clk_b;
 input scan_en;
 input [1:0] data_in;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_a_leaf;
 wire clk_b_leaf;
 wire clk_a_gated;
 wire \a0[0] ;
 wire \a0[1] ;
 wire \a0[2] ;
 wire \a0[3] ;
 wire \a1[0] ;
 wire \a1[1] ;
 wire \a1[2] ;
 wire \a1[3] ;
 wire \b0[0] ;
 wire \b0[1] ;
 wire \b0[2] ;
 wire \b0[3] ;
 wire \b1[0] ;
 wire \b1[1] ;
 wire \b1[2] ;
 wire \b1[3] ;
 wire a0_in;
 wire a1_hold;
 wire b0_inverted;
 wire b0_restored;
 wire b1_out;

 BUFx4_ASAP7_75t_L clk_a_buffer (.A(clk_a),
    .Y(clk_a_leaf));
 BUFx4_ASAP7_75t_L clk_b_buffer (.A(clk_b),
    .Y(clk_b_leaf));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_a_leaf),
    .ENA(data_in[1]),
    .SE(scan_en),
    .GCLK(clk_a_gated));

 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(a0_in));
 SDFHx1_ASAP7_75t_L \value_a0[0]  (.CLK(clk_a_gated),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(a0_in),
    .QN(\a0[0] ));
 SDFHx1_ASAP7_75t_L \value_a0[1]  (.CLK(clk_a_gated),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(\a0[0] ),
    .QN(\a0[1] ));
 SDFHx1_ASAP7_75t_L \value_a0[2]  (.CLK(clk_a_gated),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(\a0[1] ),
    .QN(\a0[2] ));
 SDFHx1_ASAP7_75t_L \value_a0[3]  (.CLK(clk_a_gated),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(\a0[2] ),
    .QN(\a0[3] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(\a0[3] ),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \value_a1[0]  (.CLK(clk_a_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(\a1[0] ));
 HB1xp67_ASAP7_75t_R hold_a1 (.A(\a1[0] ),
    .Y(a1_hold));
 SDFHx1_ASAP7_75t_L \value_a1[1]  (.CLK(clk_a_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(a1_hold),
    .QN(\a1[1] ));
 SDFHx1_ASAP7_75t_L \value_a1[2]  (.CLK(clk_a_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(\a1[1] ),
    .QN(\a1[2] ));
 SDFHx1_ASAP7_75t_L \value_a1[3]  (.CLK(clk_a_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(\a1[2] ),
    .QN(\a1[3] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(\a1[3] ),
    .Y(scan_out[1]));

 SDFHx2_ASAP7_75t_SL \value_b0[0]  (.CLK(clk_b_leaf),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(\b0[0] ));
 INVx1_ASAP7_75t_R scan_inverter_b0 (.A(\b0[0] ),
    .Y(b0_inverted));
 INVx1_ASAP7_75t_R scan_restore_b0 (.A(b0_inverted),
    .Y(b0_restored));
 SDFHx2_ASAP7_75t_SL \value_b0[1]  (.CLK(clk_b_leaf),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(b0_restored),
    .QN(\b0[1] ));
 SDFHx2_ASAP7_75t_SL \value_b0[2]  (.CLK(clk_b_leaf),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(\b0[1] ),
    .QN(\b0[2] ));
 SDFHx2_ASAP7_75t_SL \value_b0[3]  (.CLK(clk_b_leaf),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(\b0[2] ),
    .QN(\b0[3] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(\b0[3] ),
    .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R \value_b1[0]  (.CLK(clk_b_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(\b1[0] ));
 SDFHx1_ASAP7_75t_R \value_b1[1]  (.CLK(clk_b_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(\b1[0] ),
    .QN(\b1[1] ));
 SDFHx1_ASAP7_75t_R \value_b1[2]  (.CLK(clk_b_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(\b1[1] ),
    .QN(\b1[2] ));
 SDFHx1_ASAP7_75t_R \value_b1[3]  (.CLK(clk_b_leaf),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(\b1[2] ),
    .QN(\b1[3] ));
 HB4xp67_ASAP7_75t_R hold_b1 (.A(\b1[3] ),
    .Y(b1_out));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(b1_out),
    .Y(scan_out[3]));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
