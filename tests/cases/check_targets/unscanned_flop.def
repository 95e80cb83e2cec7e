VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 3600 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 540 ) N ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 540 ) N ;
- lockup DLLx1_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
- reset_flop DFFASRHQNx1_ASAP7_75t_L + PLACED ( 40000 540 ) N ;
END COMPONENTS

NETS 2 ;
- low_net ( flop_a QN ) ( flop_b SI )
  + ROUTED M1 ( 10500 700 ) ( 20100 700 ) ;
- high_net ( flop_b QN ) ( lockup D )
  + ROUTED M2 ( 20500 700 ) ( 30100 700 ) ;
END NETS

END DESIGN
