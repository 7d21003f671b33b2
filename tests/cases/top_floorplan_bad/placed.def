# ============================================================================
# placed.def  Top floorplan that misses every target
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 380000 ) ;
COMPONENTS 5 ;
    - u_bank0 cgs_bank + FIXED ( 2160 36288 ) N ;
    - u_bank1 cgs_bank + FIXED ( 242752 36288 ) N ;
    - u_bank2 cgs_bank + FIXED ( 2160 145000 ) N ;
    - u_bank3 cgs_bank + FIXED ( 242752 141504 ) FN ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 150000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - ev0_valid + NET ev0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 100000 0 ) N ;
    - gnt0_ready + NET gnt0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 80 )
        + PLACED ( 300000 0 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 50000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 160000 0 ) ( 160000 100000 ) ;
END SPECIALNETS
NETS 1 ;
    - ev0_valid ( PIN ev0_valid ) ( input1 A ) + USE SIGNAL
      + ROUTED M3 ( 140000 5000 ) ( 140000 20000 ) ;
END NETS
END DESIGN
