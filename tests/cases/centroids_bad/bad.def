VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241920 100440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 50760 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 51030 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2160 70200 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2160 70470 FS DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - u_capture.u_buffer.g_macro\[0\].u_code.u_ram fakeram_256x64 + FIXED ( 10000 55080 ) FN ;
    - u_capture.u_buffer.g_macro\[0\].u_sample.u_ram fakeram_256x64 + FIXED ( 10000 5400 ) FN ;
    - u_capture.u_buffer.g_macro\[1\].u_code.u_ram fakeram_256x64 + FIXED ( 30000 55080 ) N ;
    - u_capture.u_buffer.g_macro\[1\].u_sample.u_ram fakeram_256x64 + FIXED ( 30000 5400 ) N ;
    - u_solver.g_lane\[0\].u_lane.u_bank_a.u_ram fakeram_256x64 + FIXED ( 60000 5400 ) FN ;
    - u_solver.g_lane\[0\].u_lane.u_bank_b.u_ram fakeram_256x64 + FIXED ( 80000 5400 ) N ;
    - u_solver.g_lane\[1\].u_lane.u_bank_a.u_ram fakeram_256x64 + FIXED ( 110000 5400 ) FN ;
    - u_solver.g_lane\[1\].u_lane.u_bank_b.u_ram fakeram_256x64 + FIXED ( 130000 5400 ) N ;
    - u_solver.u_weights.u_weight_ram.u_ram fakeram7_128x64 + FIXED ( 160000 75600 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - FILLER_0_3 DECAPx2_ASAP7_75t_R + PLACED ( 2376 2160 ) N ;
    - u_solver.g_lane\[0\].u_lane.acc_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 71982 50760 ) N ;
    - u_solver.g_lane\[0\].u_lane.acc_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 77976 50760 ) N ;
    - u_solver.g_lane\[0\].u_lane.acc_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 84024 50760 ) N ;
    - u_solver.g_lane\[0\].u_lane.spare_q$_DFF_P_ SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_solver.g_lane\[1\].u_lane.acc_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 163998 2430 ) FS ;
    - u_solver.g_lane\[1\].u_lane.acc_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 169992 2430 ) FS ;
    - u_solver.g_lane\[1\].u_lane.acc_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 175986 2430 ) FS ;
    - u_solver.k_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 150012 51030 ) FS ;
    - u_solver.u_reciprocal.value_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 152010 51030 ) FS ;
    - u_solver.u_weights.weight_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 179982 70200 ) N ;
    - u_solver.u_weights.weight_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 181980 70470 ) FS ;
    - u_solver.u_fetch.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100008 51030 ) FS ;
    - u_selector.code_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 150012 2160 ) N ;
    - u_selector.code_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 154008 2160 ) N ;
    - u_regs.ctrl_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 158544 51030 ) FS ;
    - u_regs.ctrl_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 159624 51030 ) FS ;
    - u_ctrl.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 227988 30240 ) N ;
    - u_ctrl.state_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 231984 30510 ) FS ;
    - u_capture.u_write.addr_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48006 50760 ) N ;
    - u_capture.u_write.addr_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50004 51030 ) FS ;
    - u_lane0.u_fifo.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3996 70200 ) N ;
    - u_lane0.u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5994 70470 ) FS ;
    - u_lane1.u_fifo.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3996 30240 ) N ;
    - u_lane1.u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5994 30510 ) FS ;
    - u_decoder.g_segment\[0\].u_segment.drive_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100008 2160 ) N ;
    - u_decoder.g_segment\[1\].u_segment.drive_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 119988 2160 ) N ;
END COMPONENTS
PINS 15 ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 241878 40032 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 241878 42192 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 241878 44352 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 241878 46512 ) N ;
    - hwdata[0] + NET hwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 241878 48672 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 241878 50832 ) N ;
    - hreadyout + NET hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 241878 52992 ) N ;
    - fbrx_clk0 + NET fbrx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70032 ) N ;
    - fbrx0_valid + NET fbrx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71760 ) N ;
    - fbrx0_data[0] + NET fbrx0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73488 ) N ;
    - fbrx_clk1 + NET fbrx_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30024 ) N ;
    - fbrx1_valid + NET fbrx1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 31752 ) N ;
    - fbrx1_data[0] + NET fbrx1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 33480 ) N ;
    - drive_data[0] + NET drive_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100008 42 ) N ;
    - drive_data[1] + NET drive_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120024 42 ) N ;
END PINS
END DESIGN
