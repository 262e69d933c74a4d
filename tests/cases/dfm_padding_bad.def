# Scan flip-flops and adders without padding
# u_scan_abutted touches an inverter and u_adder_abutted a tap cell. The
# others keep a free site or touch only a fill cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padding_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 145 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 145 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_scan_abutted SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_inverter_abutting INVx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
- u_fill_beside FILLER_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
- u_scan_padded SDFHx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
- u_inverter_spaced INVx1_ASAP7_75t_L + PLACED ( 4428 1080 ) N ;
- u_tap_abutting TAPCELL_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- u_adder_abutted FAx1_ASAP7_75t_L + PLACED ( 5508 1080 ) N ;
- u_adder_spaced FAx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
- u_scan_above SDFHx1_ASAP7_75t_L + PLACED ( 2430 1350 ) FS ;
END COMPONENTS
END DESIGN
