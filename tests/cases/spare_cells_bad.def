# Two spare-cell islands with faults, hand-written for the spare-cell check
# Island 01 has no xor2, a nand2 on a NOR2x1, a spare of the unknown kind
# mux2 and a spare beside it whose island number has one digit. u_far stands
# 60.050 um from island 00, the only complete island. The macro, the fill,
# the decap and the tap cells lie farther out and must be left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1812 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1812 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
- spare_i00_inv_x1_0 INVx1_ASAP7_75t_L + PLACED ( 10152 1080 ) N ;
- spare_i00_inv_x1_1 INVx1_ASAP7_75t_SL + PLACED ( 10314 1080 ) N ;
- spare_i00_inv_x3_0 INVx3_ASAP7_75t_L + PLACED ( 10476 1080 ) N ;
- spare_i00_buf_x2_0 BUFx2_ASAP7_75t_L + PLACED ( 10746 1080 ) N ;
- spare_i00_buf_x4_0 BUFx4f_ASAP7_75t_L + PLACED ( 11016 1080 ) N ;
- spare_i00_hold_0 HB1xp67_ASAP7_75t_L + PLACED ( 11448 1080 ) N ;
- spare_i00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 11664 1080 ) N ;
- spare_i00_nand3_0 NAND3x1_ASAP7_75t_L + PLACED ( 11988 1080 ) N ;
- spare_i00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 12582 1080 ) N ;
- spare_i00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 10152 1350 ) FS ;
- spare_i00_nor3_0 NOR3x1_ASAP7_75t_L + PLACED ( 10476 1350 ) FS ;
- spare_i00_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 11070 1350 ) FS ;
- spare_i00_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 11502 1350 ) FS ;
- spare_i00_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 11934 1350 ) FS ;
- spare_i00_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 12474 1350 ) FS ;
- spare_i00_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 13014 1350 ) FS ;
- spare_i00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 13662 1350 ) FS ;
- spare_i00_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 15012 1350 ) FS ;
- spare_i01_inv_x1_0 INVx1_ASAP7_75t_L + PLACED ( 69984 1080 ) N ;
- spare_i01_inv_x3_0 INVx3_ASAP7_75t_L + PLACED ( 70146 1080 ) N ;
- spare_i01_buf_x2_0 BUFx2_ASAP7_75t_L + PLACED ( 70416 1080 ) N ;
- spare_i01_buf_x4_0 BUFx4f_ASAP7_75t_L + PLACED ( 70686 1080 ) N ;
- spare_i01_hold_0 HB1xp67_ASAP7_75t_L + PLACED ( 71118 1080 ) N ;
- spare_i01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 71334 1080 ) N ;
- spare_i01_nand2_1 NOR2x1_ASAP7_75t_L + PLACED ( 71658 1080 ) N ;
- spare_i01_nand3_0 NAND3x1_ASAP7_75t_L + PLACED ( 71982 1080 ) N ;
- spare_i01_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 72576 1080 ) N ;
- spare_i01_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 69984 1350 ) FS ;
- spare_i01_nor3_0 NOR3x1_ASAP7_75t_L + PLACED ( 70308 1350 ) FS ;
- spare_i01_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 70902 1350 ) FS ;
- spare_i01_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 71334 1350 ) FS ;
- spare_i01_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 71766 1350 ) FS ;
- spare_i01_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 72306 1350 ) FS ;
- spare_i01_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 72846 1350 ) FS ;
- spare_i01_mux2_0 INVx2_ASAP7_75t_L + PLACED ( 74196 1350 ) FS ;
- spare_i7_inv_x1_0 INVx1_ASAP7_75t_L + PLACED ( 69984 1620 ) N ;
- u_near NAND2xp33_ASAP7_75t_L + PLACED ( 10152 1620 ) N ;
- u_path\[3\]/u_reg SDFHx1_ASAP7_75t_SL + PLACED ( 10368 1620 ) N ;
- u_csr/u_metal_revision/g_bit\[0\].u_value TIELOx1_ASAP7_75t_L + PLACED ( 10152 1890 ) FS ;
- u_csr/u_metal_revision/g_bit\[0\].u_other TIEHIx1_ASAP7_75t_L + PLACED ( 10314 1890 ) FS ;
- u_far BUFx2_ASAP7_75t_L + PLACED ( 70848 1890 ) FS ;
- u_ram fakeram7_128x64 + FIXED ( 40000 5000 ) N ;
- u_fill_0 FILLER_ASAP7_75t_L + PLACED ( 95040 1890 ) FS ;
- u_fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 95148 1890 ) FS ;
- u_decap DECAPx1_ASAP7_75t_L + PLACED ( 95202 1890 ) FS ;
- u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
- u_tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 98748 1080 ) N ;
- u_tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 98748 1620 ) N ;
- u_unplaced INVx1_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
END DESIGN
