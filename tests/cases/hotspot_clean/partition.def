# ==========================================================================
# partition.def
# Partition die for the hot-spot scan
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hotspot_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
