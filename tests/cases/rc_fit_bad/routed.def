VERSION 5.8 ;
DESIGN rc_fit_bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - n_data ( u_drv X ) ( u_load A ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 10000 ) ( * 60000 )
      NEW Metal3 ( 10000 60000 ) ( 90000 * )
      NEW Metal1 ( 10000 10000 ) Via1_YY
      NEW Metal2 ( 10000 60000 ) Via2_YX ;
    - n_clock ( u_cbuf X ) ( u_flop CLK ) + USE CLOCK
      + ROUTED Metal4 ( 20000 20000 ) ( * 120000 )
      NEW Metal3 ( 20000 20000 ) Via3_XY ;
END NETS
END DESIGN
