# ==========================================================================
# slvt_flat_40.def
# Placed level at 40% SLVT, with physical cells
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_flat ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

COMPONENTS 13 ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_buf3 BUFx2_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_buf4 BUFx2_ASAP7_75t_SL
      + PLACED ( 1944 1080 ) N ;
    - u_inv5 INVx1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - u_inv6 INVx1_ASAP7_75t_L + PLACED ( 1296 2160 ) FS ;
    - u_inv7 INVx1_ASAP7_75t_R + PLACED ( 1512 2160 ) FS ;
    - u_buf8 BUFx2_ASAP7_75t_R + PLACED ( 1728 2160 ) FS ;
    - u_buf9 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - u_buf10 BUFx2_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - u_tap2 TAPCELL_ASAP7_75t_L + FIXED ( 0 2160 ) FS ;
    - u_fill1 FILLER_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
END COMPONENTS

END DESIGN
