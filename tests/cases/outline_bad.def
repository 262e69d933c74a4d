# Square outline with a nearly empty core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97578 FS DO 1812 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
