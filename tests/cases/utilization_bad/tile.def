# ==========================================================================
# tile.def  Overfilled core for the utilization check
# ==========================================================================

# The bottom row is blocked, so the cells fill 67.5% of the free core,
# though only 51% of the whole core. The fill cells are left out.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpt_tile ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 2160 1080 ) ;

ROW row_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 40 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- inverter_1 INVx1_ASAP7_75t_R + PLACED ( 1242 540 ) N ;
- nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 1404 540 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
- fill_2 FILLER_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
- fill_3 FILLER_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
- nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- fill_4 FILLER_ASAP7_75t_R + PLACED ( 324 810 ) FS ;
- fill_5 FILLER_ASAP7_75t_R + PLACED ( 432 810 ) FS ;
- fill_6 FILLER_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- fill_7 FILLER_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
- decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 756 810 ) FS ;
- inverter_2 INVx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
END COMPONENTS

BLOCKAGES 1 ;
- PLACEMENT RECT ( 0 0 ) ( 2160 270 ) ;
END BLOCKAGES

END DESIGN
