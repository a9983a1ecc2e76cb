VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_estimator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 2 ;
    - u_gram.u_bank_0.u_ram fakeram_256x128 + FIXED ( 20000 10000 ) N ;
    - u_port_buffer INVx1_ASAP7_75t_R + PLACED ( 45000 50220 ) N ;
END COMPONENTS
PINS 6 ;
    - s_ref_tdata[0] + NET s_ref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50004 ) N ;
    - m_ref_tvalid + NET m_ref_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 40004 ) N ;
    - s_cfg_valid + NET s_cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50004 99958 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44004 42 ) N ;
    - smp_a_clk + NET smp_a_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46004 42 ) N ;
    - smp_b_clk + NET smp_b_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48004 42 ) N ;
END PINS
NETS 1 ;
    - s_ref_tdata[0] ( PIN s_ref_tdata[0] ) ( u_port_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
