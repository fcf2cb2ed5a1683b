# A routed layout off its utilization target, with too many hold buffers and SLVT cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - TAP_TAPCELL_ROW_1_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2430 ) FS ;
    - u_regs.ready_q DFFHQNx1_ASAP7_75t_L + PLACED ( 2484 2160 ) N ;
    - u_regs.ready_next NAND2xp33_ASAP7_75t_SL + PLACED ( 2484 2430 ) FS ;
    - u_regs.valid_next INVx1_ASAP7_75t_SL
      + SOURCE TIMING + PLACED ( 2700 2430 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 2916 2430 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 3672 2430 ) FS ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + PLACED ( 3726 2160 ) N ;
END COMPONENTS
END DESIGN
