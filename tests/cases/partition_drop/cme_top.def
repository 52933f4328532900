VERSION 5.8 ;
DESIGN cme_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
    - u_lane0 cme_lane + FIXED ( 2000 2000 ) N ;
    - top_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 2000 ) N ;
END COMPONENTS
END DESIGN
