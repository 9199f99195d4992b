VERSION 5.8 ;
DESIGN lanyard_ntb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 235332 305910 ) ;
END DESIGN
