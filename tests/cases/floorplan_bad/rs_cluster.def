VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rs_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 487728 178740 ) ;
COMPONENTS 8 ;
- u_tile_0 rs_tile + FIXED ( 0 109350 ) FS ;
- u_tile_1 rs_tile + FIXED ( 124416 109350 ) FS ;
- u_tile_2 rs_tile + FIXED ( 248832 109350 ) FS ;
- u_tile_3 rs_tile + FIXED ( 373248 109350 ) FS ;
- u_tile_4 rs_tile + FIXED ( 0 0 ) FS ;
- u_tile_5 rs_tile + FIXED ( 124416 2160 ) N ;
- u_tile_6 rs_tile + FIXED ( 248832 0 ) N ;
- u_tile_7 rs_tile + FIXED ( 373248 0 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -500 ) ( 16 0 ) + PLACED ( 243856 178740 ) N ;
- disp_valid[0] + NET disp_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 500 ) + PLACED ( 100016 0 ) N ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ;
- disp_valid[0] ( PIN disp_valid[0] ) ;
END NETS
END DESIGN
