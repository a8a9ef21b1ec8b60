VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_solver.g_lane\[0\].u_lane.u_bank_a.u_ram fakeram_256x64 + FIXED ( 10000 4320 ) N ;
    - u_solver.g_lane\[0\].u_lane.u_bank_b.u_ram fakeram_256x64 + FIXED ( 30000 4320 ) N ;
    - u_capture.u_buffer.g_macro\[0\].u_code.u_ram fakeram_256x64 + FIXED ( 50000 4320 ) FN ;
    - u_solver.g_lane\[1\].u_lane.u_bank_b.u_ram fakeram_256x64 + FIXED ( 74720 4320 ) N ;
    - u_decoder.g_segment\[0\].u_segment.drive_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5022 30240 ) N ;
    - u_ctrl.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 27000 9990 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -20000 ) ( 60 20000 )
        + FIXED ( 20000 25000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25012 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 25012 ) N ;
    - drive_data[0] + NET drive_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40012 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 81020 0 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_decoder.g_segment\[0\].u_segment.drive_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_1 ( u_decoder.g_segment\[0\].u_segment.drive_q\[0\]$_DFF_P_ QN ) ( u_ctrl.state_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_ctrl.state_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_decoder.g_segment\[0\].u_segment.drive_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_ctrl.state_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
