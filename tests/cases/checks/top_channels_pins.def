VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lubina_rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 704000 180000 ) ;
ROW top_row asap7sc7p5t 0 160000 N DO 100 BY 1 STEP 54 0 ;

PINS 2 ;
- fab_req_valid + NET fab_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 340000 0 ) N ;
- fab_rsp_valid + NET fab_rsp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 364000 0 ) N ;
END PINS

COMPONENTS 12 ;
- u_port0 rob_port + FIXED ( 5000 4320 ) N ;
- u_port1 rob_port + FIXED ( 88000 4320 ) N ;
- u_port2 rob_port + FIXED ( 171000 4320 ) N ;
- u_port3 rob_port + FIXED ( 254000 4320 ) N ;
- u_port4 rob_port + FIXED ( 372000 4320 ) N ;
- u_port5 rob_port + FIXED ( 455000 4320 ) N ;
- u_port6 rob_port + FIXED ( 538000 4320 ) N ;
- u_port7 rob_port + FIXED ( 621000 4320 ) N ;
- top_cell0 BUFx2_ASAP7_75t_R + PLACED ( 0 160000 ) N ;
- top_cell1 BUFx2_ASAP7_75t_R + PLACED ( 540 160000 ) N ;
- top_cell2 INVx1_ASAP7_75t_R + PLACED ( 1080 160000 ) N ;
- top_cell3 BUFx2_ASAP7_75t_SL + PLACED ( 1620 160000 ) N ;
END COMPONENTS

NETS 2 ;
- fab_req_valid ( PIN fab_req_valid ) ;
- fab_rsp_valid ( PIN fab_rsp_valid ) ;
END NETS

END DESIGN
