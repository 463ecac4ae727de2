VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slc_data ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184000 160000 ) ;
COMPONENTS 8 ;
    - u_data_west fakeram_256x128 + FIXED ( 1500 1080 ) N ;
    - u_data_east fakeram_256x128 + FIXED ( 40000 1080 ) S ;
    - u_reset.u_sync.meta\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 100000 120000 ) N ;
    - u_reset.u_sync.q\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 101000 120000 ) N ;
    - u_host.flop SDFHx1_ASAP7_75t_SL + PLACED ( 102000 120000 ) N ;
    - u_core.flop SDFHx1_ASAP7_75t_R + PLACED ( 103000 120000 ) N ;
    - u_hidden BUFx2_ASAP7_75t_SL + PLACED ( 18500 40000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 60000 120000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 159958 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 159958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24000 159958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26000 159958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 0.544 + SHAPE STRIPE ( 50000 0 ) ( 50000 160000 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_reset.u_sync.q\[0\] CLK ) ( u_core.flop CLK ) ( u_reset.u_sync.meta\[0\] CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_host.flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.flop SI ) ;
    - chain_1 ( u_core.flop QN ) ( u_host.flop SI ) ;
    - chain_2 ( u_host.flop QN ) ( u_reset.u_sync.q\[0\] SI ) ;
    - chain_3 ( u_reset.u_sync.q\[0\] QN ) ( u_reset.u_sync.meta\[0\] SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_reset.u_sync.meta\[0\] QN ) ;
END NETS
END DESIGN
