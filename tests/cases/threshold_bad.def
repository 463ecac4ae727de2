VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slc_data ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - u_core.flop\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_core.flop\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_core.mux NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_core.or NOR2xp33_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1080 1350 ) FS ;
    - clkbuf_1_0_clk BUFx8_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_SL + SOURCE TIMING
      + PLACED ( 5400 1350 ) FS ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 7614 1080 ) N ;
    - DECAP_0_3 DECAPx1_ASAP7_75t_SL + PLACED ( 7668 1080 ) N ;
END COMPONENTS
END DESIGN
