# Hand-written 1 GHz partition floorplan that is right but for its die, grown to 74 x 62 um against the
# 850 MHz partition's 73.14 x 61.31 um outline. scripts/check_floorplan.py --outline-of pfc_antenna must
# fail it on the die alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfc_antenna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74000 62000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1314 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 59940 FS DO 1314 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_store.u_bank0.u_macro fakeram_256x64 + FIRM ( 1080 9648 ) FN ;
    - u_store.u_bank1.u_macro fakeram_256x64 + FIRM ( 55316 9648 ) N ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 40000 ) N ;
    - scan_in[0]_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 59940 ) FS ;
    - scan_in[1]_buffer BUFx2_ASAP7_75t_L + PLACED ( 50000 59940 ) FS ;
    - scan_out[0]_buffer BUFx2_ASAP7_75t_L + PLACED ( 21000 59940 ) FS ;
    - scan_out[1]_buffer BUFx2_ASAP7_75t_L + PLACED ( 51000 59940 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -35532 -144 ) ( 35532 144 )
        + FIXED ( 36612 55977 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -35532 -144 ) ( 35532 144 )
        + FIXED ( 36612 53277 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30012 12 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40020 12 ) N ;
    - prod_valid + NET prod_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40500 61298 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20004 61298 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50004 61298 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21004 61298 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 51004 61298 ) S ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in[0]_buffer A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in[1]_buffer A ) + USE SIGNAL ;
    - scan_in[0]_scan ( scan_in[0]_buffer Y ) ( first_flop SI ) + USE SIGNAL ;
    - scan_in[1]_scan ( scan_in[1]_buffer Y ) ( second_flop SI ) + USE SIGNAL ;
    - first_q ( first_flop QN ) ( scan_out[0]_buffer A ) + USE SIGNAL ;
    - second_q ( second_flop QN ) ( scan_out[1]_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out[0]_buffer Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out[1]_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
