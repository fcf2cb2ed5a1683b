# A 2:1 floorplan that breaks the row outline's rules: outline, keep-outs, pin sides, pin order, SRAM row and channels
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 313632 104400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5728 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 2160 101970 FS DO 5728 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_grid.u_bank_h0_g0_w0.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_grid.u_bank_h1_g0_w0.u_macro fakeram_256x128 + FIXED ( 36160 2160 ) N ;
    - u_grid.u_bank_h0_g0_w1.u_macro fakeram_256x128 + FIXED ( 52880 2160 ) N ;
    - u_grid.u_bank_h1_g0_w1.u_macro fakeram_256x128 + FIXED ( 81600 2160 ) N ;
    - u_grid.u_bank_h0_g0_w2.u_macro fakeram_256x128 + FIXED ( 103600 2160 ) FN ;
    - u_grid.u_bank_h1_g0_w2.u_macro fakeram_256x128 + FIXED ( 137600 2160 ) N ;
    - u_grid.u_bank_h1_g1_w0.u_macro fakeram_256x128 + FIXED ( 159312 2160 ) FN ;
    - u_grid.u_bank_h0_g1_w0.u_macro fakeram_256x128 + FIXED ( 193312 2160 ) N ;
    - u_grid.u_bank_h1_g1_w1.u_macro fakeram_256x128 + FIXED ( 210032 2160 ) FN ;
    - u_grid.u_bank_h0_g1_w1.u_macro fakeram_256x128 + FIXED ( 244032 2160 ) N ;
    - u_grid.u_bank_h1_g1_w2.u_macro fakeram_256x128 + FIXED ( 260752 2160 ) FN ;
    - u_grid.u_bank_h0_g1_w2.u_macro fakeram_256x128 + FIXED ( 294752 2160 ) N ;
    - u_band_buffer BUFx2_ASAP7_75t_L + PLACED ( 150000 101970 ) FS ;
    - u_gap_buffer BUFx2_ASAP7_75t_L + PLACED ( 155520 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 2160 101970 ) FS ;
END COMPONENTS
PINS 12 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150000 104358 ) N ;
    - s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -34 ) ( 16 34 ) + PLACED ( 150096 104366 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150192 104358 ) N ;
    - s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -34 ) ( 16 34 ) + PLACED ( 150288 104366 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -34 ) ( 16 34 ) + PLACED ( 156000 104366 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 157152 104358 ) N ;
    - det_req_valid + NET det_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150000 42 ) N ;
    - det_rsp_valid + NET det_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 150096 42 ) N ;
    - det_rsp_data[0] + NET det_rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150192 42 ) N ;
    - det_rsp_data[1] + NET det_rsp_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -34 ) ( 16 34 ) + PLACED ( 150288 34 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 50000 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -34 -16 ) ( 34 16 ) + PLACED ( 34 90000 ) N ;
END PINS
NETS 1 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_band_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
