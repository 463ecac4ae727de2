VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slc_tag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_buffer.line_q\[0\] DFFHQNx1_ASAP7_75t_R ;
    - u_buffer.evict_gate ICGx1_ASAP7_75t_R ;
    - u_buffer.evict_tie TIELOx1_ASAP7_75t_R ;
    - u_buffer.evict_q\[0\] DFFHQNx1_ASAP7_75t_R ;
    - u_buffer.evict_q\[1\] DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_buffer.line_q\[0\] CLK ) ( u_buffer.evict_gate CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_buffer.evict_gate SE ) ;
    - d ( PIN d ) ( u_buffer.line_q\[0\] D ) ( u_buffer.evict_q\[0\] D ) ( u_buffer.evict_q\[1\] D ) ;
    - q ( PIN q ) ( u_buffer.line_q\[0\] QN ) ;
    - evict_enable ( u_buffer.evict_tie L ) ( u_buffer.evict_gate ENA ) ;
    - evict_clk ( u_buffer.evict_gate GCLK ) ( u_buffer.evict_q\[0\] CLK ) ( u_buffer.evict_q\[1\] CLK ) ;
    - evict_q ( u_buffer.evict_q\[0\] QN ) ( u_buffer.evict_q\[1\] QN ) ;
END NETS
END DESIGN
