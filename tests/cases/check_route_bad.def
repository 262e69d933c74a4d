# Routed design that the route check must reject
# The memory is turned by 90 degrees and reaches past the die, net clk and
# net q have no wire, nets data_in and d overlap on M2, and the spare
# inverter has no VDD. Port flag_out has no output delay in
# check_route_bad.sdc, and one of its constraints names a port that does
# not exist.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_route_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M1 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M3 ;
TRACKS X 45 DO 1110 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M4 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M5 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 468 STEP 64 LAYER M6 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 468 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
- flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10152 2160 ) N ;
- inverter INVx1_ASAP7_75t_L + PLACED ( 13176 2160 ) N ;
- spare INVx1_ASAP7_75t_L + PLACED ( 16200 2430 ) FS ;
- memory fakeram7_128x64 + PLACED ( 30000 15000 ) E ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20004 0 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 5004 ) N ;
- data_out + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 40000 5004 ) N ;
- flag_out + NET flag + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 40000 8004 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( flop VDD ) ( inverter VDD ) + USE POWER ;
- VSS ( flop VSS ) ( inverter VSS ) ( spare VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
- clk ( PIN clk ) ( flop CLK ) ;
- data_in ( PIN data_in ) ( inverter A ) ( spare A )
  + ROUTED M2 ( 5000 5004 ) ( 12000 * ) ;
- d ( inverter Y ) ( flop D )
  + ROUTED M2 ( 11000 5004 ) ( 14000 * ) ;
- q ( flop QN ) ( PIN data_out ) ;
- flag ( spare Y ) ( PIN flag_out ) ;
END NETS
END DESIGN
