# Floorplan that misses its targets, for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 200070 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 197640 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- sb0 fakeram_256x64 + FIXED ( 2160 2160 ) N ;
- sb1 fakeram_256x64 + FIXED ( 19160 2160 ) N ;
- sb2 fakeram_256x64 + FIXED ( 36160 2160 ) N ;
- sb3 fakeram_256x64 + FIXED ( 53160 2160 ) N ;
- sb4 fakeram_256x64 + FIXED ( 70160 2160 ) N ;
- sb5 fakeram_256x64 + FIXED ( 87160 2160 ) N ;
- sb6 fakeram_256x64 + FIXED ( 104160 2160 ) N ;
- sb7 fakeram_256x64 + FIXED ( 121160 2160 ) N ;
- pm0 fakeram7_64x256 + FIXED ( 2160 60000 ) N ;
- pm1 fakeram7_64x256 + FIXED ( 36160 60000 ) N ;
- pm2 fakeram7_64x256 + FIXED ( 70160 60000 ) N ;
- pm3 fakeram7_64x256 + FIXED ( 104160 60000 ) N ;
- st0 fakeram7_128x64 + FIXED ( 10000 120000 ) FN ;
- st1 fakeram7_128x64 + FIXED ( 10000 142000 ) FN ;
- plain_register DFFHQNx1_ASAP7_75t_L + PLACED ( 150012 197640 ) N ;
- adder_a FAx1_ASAP7_75t_L + PLACED ( 160002 197640 ) N ;
- adder_b FAx1_ASAP7_75t_L + PLACED ( 160758 197640 ) N ;
END COMPONENTS
PINS 6 ;
- llr_valid + NET llr_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 200004 100000 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 200058 ) N ;
- axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -40 -40 ) ( 40 40 ) + PLACED ( 120000 200030 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 200058 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 196000 12 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 12 ) N ;
END PINS
NETS 6 ;
- llr_valid ( PIN llr_valid ) + USE SIGNAL ;
- res_valid ( PIN res_valid ) + USE SIGNAL ;
- axil_awvalid ( PIN axil_awvalid ) + USE SIGNAL ;
- core_clk ( PIN core_clk ) + USE SIGNAL ;
- axi_clk ( PIN axi_clk ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
