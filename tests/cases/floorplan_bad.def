# A floorplan that breaks every rule of the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 104400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5846 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 2160 89910 FS DO 5846 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_grid.u_bank_h0_g0_w0.u_macro fakeram_256x128 + FIXED ( 2160 15120 ) FN ;
    - u_grid.u_bank_h1_g0_w0.u_macro fakeram_256x128 + FIXED ( 36160 15120 ) N ;
    - u_grid.u_bank_h0_g0_w1.u_macro fakeram_256x128 + FIXED ( 52880 15120 ) N ;
    - u_grid.u_bank_h1_g0_w1.u_macro fakeram_256x128 + FIXED ( 86880 15120 ) N ;
    - u_grid.u_bank_h0_g0_w2.u_macro fakeram_256x128 + FIXED ( 103600 15120 ) FN ;
    - u_grid.u_bank_h1_g0_w2.u_macro fakeram_256x128 + FIXED ( 130320 15120 ) N ;
    - u_grid.u_bank_h1_g1_w2.u_macro fakeram_256x128 + FIXED ( 165680 15120 ) FN ;
    - u_grid.u_bank_h0_g1_w2.u_macro fakeram_256x128 + FIXED ( 199680 15120 ) N ;
    - u_grid.u_bank_h1_g1_w1.u_macro fakeram_256x128 + FIXED ( 216400 15120 ) FN ;
    - u_grid.u_bank_h0_g1_w1.u_macro fakeram_256x128 + FIXED ( 250400 15120 ) N ;
    - u_grid.u_bank_h1_g1_w0.u_macro fakeram_256x128 + FIXED ( 267120 15120 ) FN ;
    - u_grid.u_bank_h0_g1_w0.u_macro fakeram_256x128 + FIXED ( 301120 15120 ) N ;
    - u_band_buffer BUFx2_ASAP7_75t_L + PLACED ( 10000 5130 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 156000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150000 42 ) N ;
    - det_req_valid + NET det_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 156000 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 157000 104358 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 5000 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -42 -20 ) ( 42 20 ) + PLACED ( 42 100000 ) N ;
END PINS
NETS 2 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_band_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 150000 1000 ) ( 10000 * ) ;
    - s_axil_awvalid ( PIN s_axil_awvalid ) + USE SIGNAL ;
END NETS
END DESIGN
