VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oatmeal_stb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212112 132570 ) ;
COMPONENTS 6 ;
    - u_queue0.u_gate ICGx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - u_queue0.entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 21000 60000 ) N ;
    - u_queue0.entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 22000 60000 ) N ;
    - u_fifo.read_pointer_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 150000 10000 ) N ;
    - u_fifo.read_pointer_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 151000 10000 ) N ;
    - u_l2_link.credit_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 152000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 212100 60000 ) N ;
    - clk_l2 + NET clk_l2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 212100 60200 ) N ;
    - scan_core_in[0] + NET scan_core_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 212100 60400 ) N ;
    - scan_core_out[0] + NET scan_core_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 212100 60600 ) N ;
    - scan_l2_in + NET scan_l2_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 212100 60800 ) N ;
    - scan_l2_out + NET scan_l2_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 212100 61000 ) N ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_queue0.u_gate CLK ) + USE SIGNAL ;
    - gated ( u_queue0.u_gate GCLK ) ( u_queue0.entry_q\[0\] CLK ) ( u_queue0.entry_q\[1\] CLK ) + USE SIGNAL ;
    - clk_l2 ( PIN clk_l2 ) ( u_fifo.read_pointer_q\[0\] CLK ) ( u_fifo.read_pointer_q\[1\] CLK ) ( u_l2_link.credit_q\[0\] CLK ) + USE SIGNAL ;
    - scan_core_in[0] ( PIN scan_core_in[0] ) ( u_queue0.entry_q\[0\] SI ) + USE SIGNAL ;
    - n0 ( u_queue0.entry_q\[0\] QN ) ( u_queue0.entry_q\[1\] SI ) + USE SIGNAL ;
    - n1 ( u_queue0.entry_q\[1\] QN ) ( u_fifo.read_pointer_q\[0\] SI ) + USE SIGNAL ;
    - scan_core_out[0] ( u_fifo.read_pointer_q\[0\] QN ) ( PIN scan_core_out[0] ) + USE SIGNAL ;
    - scan_l2_in ( PIN scan_l2_in ) ( u_fifo.read_pointer_q\[1\] SI ) + USE SIGNAL ;
    - scan_l2_out ( u_fifo.read_pointer_q\[1\] QN ) ( PIN scan_l2_out ) + USE SIGNAL ;
END NETS
END DESIGN
