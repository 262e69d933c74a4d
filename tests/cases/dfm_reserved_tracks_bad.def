# Signal wire on reserved tracks
# Net on_reserved_m6 runs along reserved M6 track 20, net across_reserved_m7
# jogs over reserved M7 track 48, and net beside_reserved_m6 keeps to the
# free track 21 next to a reserved one.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserved_tracks_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 7020 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 145 BY 1 STEP 54 0 ;
TRACKS X 60 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 109 STEP 64 LAYER M6 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 109 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
- u_west INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_east INVx1_ASAP7_75t_L + PLACED ( 6048 1080 ) N ;
- u_north INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
- u_south INVx1_ASAP7_75t_L + PLACED ( 4050 1080 ) N ;
END COMPONENTS
NETS 3 ;
- on_reserved_m6 ( u_west Y ) ( u_east A )
  + ROUTED M5 ( 1212 1000 ) ( * 1296 ) VIA56
    NEW M6 ( 1212 1296 ) ( 6204 * )
    NEW M5 ( 6204 1000 ) ( * 1296 ) VIA56 ;
- beside_reserved_m6 ( u_east Y ) ( u_west A )
  + ROUTED M5 ( 1260 1000 ) ( * 1360 ) VIA56
    NEW M6 ( 1260 1360 ) ( 6252 * )
    NEW M5 ( 6252 1000 ) ( * 1360 ) VIA56 ;
- across_reserved_m7 ( u_north Y ) ( u_south A )
  + ROUTED M6 ( 3024 2000 ) VIA67
    NEW M7 ( 3024 2000 ) ( * 5000 )
    NEW M7 ( 3024 5000 ) ( 3216 * )
    NEW M6 ( 3216 5000 ) VIA67 ;
END NETS
END DESIGN
