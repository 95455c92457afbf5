VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 810 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 56 ;
- flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
- flop_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
- flop_0_3 SDFHx1_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
- flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 6750 0 ) N ;
- flop_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 8100 0 ) N ;
- flop_1_3 SDFHx1_ASAP7_75t_R + PLACED ( 9450 0 ) N ;
- flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
- flop_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
- flop_2_3 SDFHx1_ASAP7_75t_R + PLACED ( 4050 270 ) FS ;
- flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
- flop_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 6750 270 ) FS ;
- flop_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 8100 270 ) FS ;
- flop_3_3 SDFHx1_ASAP7_75t_R + PLACED ( 9450 270 ) FS ;
- in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- in_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 270 540 ) N ;
- in_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- in_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 810 540 ) N ;
- out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
- out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
- out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
- eco_1_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- eco_1_1 BUFx2_ASAP7_75t_R + PLACED ( 2430 540 ) N ;
- load_1_0 BUFx4f_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
- hold_0_0 HB1xp67_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
- hold_1_1 HB1xp67_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
- inv_0_1a INVx1_ASAP7_75t_R + PLACED ( 3564 540 ) N ;
- inv_0_1b INVx1_ASAP7_75t_R + PLACED ( 3726 540 ) N ;
- load_1_1 INVx1_ASAP7_75t_R + PLACED ( 3888 540 ) N ;
- inv_3_1 INVx1_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
- logic_0_0 NAND2xp33_ASAP7_75t_R + PLACED ( 4212 540 ) N ;
- logic_0_1 NAND2xp33_ASAP7_75t_R + PLACED ( 4428 540 ) N ;
- logic_1_0 NAND2xp33_ASAP7_75t_R + PLACED ( 4644 540 ) N ;
- logic_1_1 NAND2xp33_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
- logic_3_1 NAND2xp33_ASAP7_75t_R + PLACED ( 5076 540 ) N ;
- tie_3 TIELOx1_ASAP7_75t_R + PLACED ( 5292 540 ) N ;
- decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 5454 540 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 6642 540 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 6750 540 ) N ;
- filler_0 FILLER_ASAP7_75t_R + PLACED ( 6858 540 ) N ;
- filler_1 FILLER_ASAP7_75t_R + PLACED ( 6966 540 ) N ;
- filler_2 FILLER_ASAP7_75t_R + PLACED ( 7074 540 ) N ;
- filler_3 FILLER_ASAP7_75t_R + PLACED ( 7182 540 ) N ;
- filler_4 FILLER_ASAP7_75t_R + PLACED ( 7290 540 ) N ;
- filler_5 FILLER_ASAP7_75t_R + PLACED ( 7398 540 ) N ;
- filler_6 FILLER_ASAP7_75t_R + PLACED ( 7506 540 ) N ;
- filler_7 FILLER_ASAP7_75t_R + PLACED ( 7614 540 ) N ;
- filler_8 FILLER_ASAP7_75t_R + PLACED ( 7722 540 ) N ;
- filler_9 FILLER_ASAP7_75t_R + PLACED ( 7830 540 ) N ;
- filler_10 FILLER_ASAP7_75t_R + PLACED ( 7938 540 ) N ;
- filler_11 FILLER_ASAP7_75t_R + PLACED ( 8046 540 ) N ;
- filler_12 FILLER_ASAP7_75t_R + PLACED ( 8154 540 ) N ;
- filler_13 FILLER_ASAP7_75t_R + PLACED ( 8262 540 ) N ;
END COMPONENTS
PINS 11 ;
- clk_a + NET clk_a + DIRECTION INPUT + USE CLOCK
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 504 810 ) N ;
- clk_b + NET clk_b + DIRECTION INPUT + USE CLOCK
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 1512 810 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 2520 810 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 3528 810 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 4536 810 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 5544 810 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 6552 810 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 7560 810 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 8568 810 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 9576 810 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -50 ) ( 9 0 ) + PLACED ( 10584 810 ) N ;
END PINS
NETS 46 ;
- clk_a ( PIN clk_a ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( flop_0_2 CLK ) ( flop_0_3 CLK )
  ( flop_1_0 CLK ) ( flop_1_1 CLK ) ( flop_1_2 CLK ) ( flop_1_3 CLK ) + USE CLOCK ;
- clk_b ( PIN clk_b ) ( flop_2_0 CLK ) ( flop_2_1 CLK ) ( flop_2_2 CLK ) ( flop_2_3 CLK )
  ( flop_3_0 CLK ) ( flop_3_1 CLK ) ( flop_3_2 CLK ) ( flop_3_3 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop_0_0 SE ) ( flop_0_1 SE ) ( flop_0_2 SE ) ( flop_0_3 SE )
  ( flop_1_0 SE ) ( flop_1_1 SE ) ( flop_1_2 SE ) ( flop_1_3 SE )
  ( flop_2_0 SE ) ( flop_2_1 SE ) ( flop_2_2 SE ) ( flop_2_3 SE )
  ( flop_3_0 SE ) ( flop_3_1 SE ) ( flop_3_2 SE ) ( flop_3_3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( in_buffer_0 A ) ;
- si_0_0 ( in_buffer_0 Y ) ( flop_0_0 SI ) ;
- q_0_0 ( flop_0_0 QN ) ( logic_0_0 A ) ( hold_0_0 A ) ;
- si_0_1 ( hold_0_0 Y ) ( flop_0_1 SI ) ;
- q_0_1 ( flop_0_1 QN ) ( logic_0_0 B ) ( inv_0_1a A ) ;
- qb_0_1 ( inv_0_1a Y ) ( logic_0_1 A ) ( inv_0_1b A ) ;
- si_0_2 ( inv_0_1b Y ) ( flop_0_2 SI ) ;
- q_0_2 ( flop_0_2 QN ) ( logic_0_1 B ) ( flop_0_3 SI ) ;
- q_0_3 ( flop_0_3 QN ) ( out_buffer_0 A ) ;
- scan_out[0] ( out_buffer_0 Y ) ( PIN scan_out[0] ) ;
- func_0_0 ( logic_0_0 Y ) ;
- func_0_1 ( logic_0_1 Y ) ;
- scan_in[1] ( PIN scan_in[1] ) ( in_buffer_1 A ) ;
- si_1_0 ( in_buffer_1 Y ) ( flop_1_0 SI ) ;
- q_1_0 ( flop_1_0 QN ) ( load_1_0 A ) ( eco_1_0 A ) ;
- fan_1_0 ( load_1_0 Y ) ( logic_1_0 A ) ( logic_1_0 B ) ;
- si_1_1 ( eco_1_0 Y ) ( flop_1_1 SI ) ;
- q_1_1 ( flop_1_1 QN ) ( load_1_1 A ) ( hold_1_1 A ) ;
- fan_1_1 ( load_1_1 Y ) ( logic_1_1 A ) ( logic_1_1 B ) ;
- delay_1_1 ( hold_1_1 Y ) ( eco_1_1 A ) ;
- si_1_2 ( eco_1_1 Y ) ( flop_1_2 SI ) ;
- q_1_2 ( flop_1_2 QN ) ( flop_1_3 SI ) ;
- q_1_3 ( flop_1_3 QN ) ( out_buffer_1 A ) ;
- scan_out[1] ( out_buffer_1 Y ) ( PIN scan_out[1] ) ;
- func_1_0 ( logic_1_0 Y ) ;
- func_1_1 ( logic_1_1 Y ) ;
- scan_in[2] ( PIN scan_in[2] ) ( in_buffer_2 A ) ;
- si_2_0 ( in_buffer_2 Y ) ( flop_2_0 SI ) ;
- q_2_0 ( flop_2_0 QN ) ( flop_2_1 SI ) ;
- q_2_1 ( flop_2_1 QN ) ( flop_2_2 SI ) ;
- q_2_2 ( flop_2_2 QN ) ( flop_2_3 SI ) ;
- q_2_3 ( flop_2_3 QN ) ( out_buffer_2 A ) ;
- scan_out[2] ( out_buffer_2 Y ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( in_buffer_3 A ) ;
- si_3_0 ( in_buffer_3 Y ) ( flop_3_0 SI ) ;
- q_3_0 ( flop_3_0 QN ) ( flop_3_1 SI ) ;
- q_3_1 ( flop_3_1 QN ) ( inv_3_1 A ) ;
- fan_3_1 ( inv_3_1 Y ) ( logic_3_1 A ) ( logic_3_1 B ) ;
- func_3_1 ( logic_3_1 Y ) ;
- tie_3_2 ( tie_3 L ) ( flop_3_2 SI ) ;
- q_3_2 ( flop_3_2 QN ) ( flop_3_3 SI ) ;
- q_3_3 ( flop_3_3 QN ) ( out_buffer_3 A ) ;
- scan_out[3] ( out_buffer_3 Y ) ( PIN scan_out[3] ) ;
END NETS
END DESIGN
