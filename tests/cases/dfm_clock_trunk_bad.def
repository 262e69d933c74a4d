# Clock trunk wire below M6
# Net trunk_clk feeds a buffer and a clock gate, so it is trunk, and its
# branch to the gate runs on M3 and M2. Net core_clk keeps to M6 and M7 with
# via stacks at its ends.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 7020 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 145 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 4050 N DO 145 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_root BUFx2_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
- u_leaf_buffer BUFx2_ASAP7_75t_L + PLACED ( 5994 1080 ) N ;
- u_gate ICGx1_ASAP7_75t_L + PLACED ( 2970 4050 ) N ;
- u_flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
- u_flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
- u_flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 4968 4050 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 5004 0 ) N ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK
  + ROUTED M5 ( 5004 24 ) ( * 80 ) VIA56
    NEW M6 ( 5004 80 ) ( 2000 * ) VIA67
    NEW M7 ( 2000 80 ) ( * 1104 ) VIA67
    NEW M6 ( 2000 1104 ) VIA56
    NEW M5 ( 2000 1104 ) ( * 1120 ) VIA45
    NEW M4 ( 2000 1120 ) VIA34
    NEW M3 ( 2000 1120 ) VIA23
    NEW M2 ( 2000 1120 ) VIA12 ;
- trunk_clk ( u_root Y ) ( u_leaf_buffer A ) ( u_gate CLK ) + USE CLOCK
  + ROUTED M2 ( 2160 1160 ) VIA23
    NEW M3 ( 2160 1160 ) VIA34
    NEW M4 ( 2160 1160 ) ( 2172 * ) VIA45
    NEW M5 ( 2172 1160 ) ( * 1168 ) VIA56
    NEW M6 ( 2172 1168 ) ( 6064 * ) VIA56
    NEW M5 ( 6064 1168 ) VIA45
    NEW M4 ( 6064 1168 ) VIA34
    NEW M3 ( 6064 1168 ) VIA23
    NEW M2 ( 6064 1168 ) VIA12
    NEW M3 ( 2160 1160 ) ( * 4140 ) VIA23
    NEW M2 ( 2160 4140 ) ( 3060 * ) VIA12 ;
- leaf_clk ( u_leaf_buffer Y ) ( u_flop_a CLK ) ( u_flop_b CLK ) + USE CLOCK
  + ROUTED M2 ( 6200 1170 ) ( 8190 * ) VIA12
    NEW M1 ( 7110 1170 ) VIA12 ;
- gated_clk ( u_gate GCLK ) ( u_flop_c CLK ) + USE CLOCK
  + ROUTED M3 ( 3870 4140 ) ( * 4500 )
    NEW M3 ( 3870 4500 ) ( 5058 * ) ;
END NETS
END DESIGN
