# Three SLVT cells among eight, with fill, a tap and a macro left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_fast_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_fast_1 INVx2_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
- u_fast_2 SDFHx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
- u_slow_0 NAND2xp33_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_slow_1 INVx2_ASAP7_75t_L + PLACED ( 3564 1080 ) N ;
- u_slow_2 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
- u_slow_3 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- u_tie TIELOx1_ASAP7_75t_L + PLACED ( 5724 1080 ) N ;
- u_fill_0 FILLER_ASAP7_75t_L + PLACED ( 6048 1080 ) N ;
- u_fill_1 FILLER_ASAP7_75t_SL + PLACED ( 6156 1080 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
- u_ram fakeram7_128x64 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
