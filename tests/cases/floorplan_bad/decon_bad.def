# planted faults: square outline at 45% utilization, three macros, a north macro
# mirrored so that its read data faces the edge, a line store in the west half in
# R0, one macro without a halo, a row through a halo, an open channel without a
# blockage, m_axis_tvalid on the north edge, clk_core away from the southwest
# corner, scan_en on M8, no grid, no routing layers and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

ROW row_0 asap7sc7p5t 2160 2160 N DO 1031 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 2160 57570 FS DO 1031 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_fwd_transpose.u_bank0.u_macro fakeram7_256x32 + FIXED ( 10000 15840 ) FS + HALO 2000 2000 2000 2000 ;
- u_fwd_transpose.u_bank1.u_macro fakeram7_256x32 + FIXED ( 28360 15840 ) N ;
- u_ola.u_line0.u_macro fakeram_256x64 + FIXED ( 5000 2160 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS

PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 50004 0 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 40020 60000 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M8 ( -20 0 ) ( 20 400 ) + PLACED ( 20116 60000 ) S ;
END PINS

NETS 3 ;
- clk_core ( PIN clk_core ) ;
- m_axis_tvalid ( PIN m_axis_tvalid ) ;
- scan_en ( PIN scan_en ) ;
END NETS

END DESIGN
