# Hand-written north-east corner of the top with one cell and one M3 wire inside the keep-out, beside
# an M6 wire over it and an M3 wire west of it. check_floorplan.py --keepout-only must fail those two alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yass_pfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 350000 175000 ) ;
COMPONENTS 3 ;
    - u_west INVx1_ASAP7_75t_L + PLACED ( 300024 149040 ) N ;
    - u_south INVx1_ASAP7_75t_L + PLACED ( 330048 140400 ) N ;
    - u_inside INVx1_ASAP7_75t_L + PLACED ( 330048 160920 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 320000 145000 ) ( 350000 175000 ) ;
    - LAYER M1 RECT ( 320000 145000 ) ( 350000 175000 ) ;
    - LAYER M2 RECT ( 320000 145000 ) ( 350000 175000 ) ;
    - LAYER M3 RECT ( 320000 145000 ) ( 350000 175000 ) ;
    - LAYER M4 RECT ( 320000 145000 ) ( 350000 175000 ) ;
    - LAYER M5 RECT ( 320000 145000 ) ( 350000 175000 ) ;
END BLOCKAGES
NETS 3 ;
    - west_to_inside ( u_west Y ) ( u_inside A ) + USE SIGNAL
      + ROUTED M2 ( 300100 149500 ) ( 310000 * ) VIA23
      NEW M3 ( 310000 149500 ) ( 331000 * ) ;
    - over_the_box ( u_south Y ) + USE SIGNAL
      + ROUTED M6 ( 330200 140500 ) ( * 172000 ) VIA67
      NEW M7 ( 330200 172000 ) ( 340000 * ) ;
    - beside_the_box ( u_west A ) + USE SIGNAL
      + ROUTED M3 ( 300200 150000 ) ( * 174000 ) ;
END NETS
END DESIGN
