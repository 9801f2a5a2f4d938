# ==============================================================================
# layout.def: a spare cluster after a change, one spare unlisted, one not wired
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 12 ;
    - u_front\/valid_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_front\/ready_q SDFHx1_ASAP7_75t_R + PLACED ( 12000 5000 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 6000 8100 ) N ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 7500 8100 ) N ;
    - spare_c00_inv1_0 INVx1_ASAP7_75t_R + PLACED ( 9000 8100 ) N ;
    - spare_c00_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 10500 8100 ) N ;
    - spare_c00_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 12000 8100 ) N ;
    - spare_c00_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 13500 8100 ) N ;
    - spare_c00_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 15000 8100 ) N ;
    - spare_c00_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 16500 8100 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 18000 8100 ) N ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 19500 8100 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_c00_low_0 ( spare_c00_tielo_0 L ) ( spare_c00_nand2_0 B ) ( spare_c00_inv1_0 A ) ( spare_c00_buf2_0 A ) ( spare_c00_aoi21_0 A1 ) ( spare_c00_aoi21_0 A2 ) ( spare_c00_aoi21_0 B ) ( spare_c00_xor2_0 B ) ( spare_c00_sdfh_0 CLK ) ( spare_c00_sdfh_0 D ) ( spare_c00_sdfh_0 SE ) ( spare_c00_sdfh_0 SI ) + USE SIGNAL ;
    - spare_c00_high_0 ( spare_c00_tiehi_0 H ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_oai21_0 A1 ) ( spare_c00_oai21_0 A2 ) ( spare_c00_oai21_0 B ) + USE SIGNAL ;
    - _000001_ ( u_front\/valid_q QN ) ( spare_c00_xor2_0 A ) ( spare_c00_nand2_0 A ) + USE SIGNAL ;
    - _000002_ ( u_front\/ready_q D ) ( spare_c00_xor2_0 Y ) + USE SIGNAL ;
    - _000003_ ( spare_c00_nand2_0 Y ) + USE SIGNAL ;
    - _000004_ ( u_front\/ready_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
