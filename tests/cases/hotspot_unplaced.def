# ==========================================================================
# hotspot_unplaced.def
# Top whose east partition copy has no place
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hotspot_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 4 ;
    - u_shard0 rfe_shard + FIXED ( 5000 5000 ) N ;
    - u_shard1 rfe_shard ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 37800 ) N ;
    - u_gate NAND2x1_ASAP7_75t_R + PLACED ( 29000 36720 ) FS ;
END COMPONENTS
END DESIGN
