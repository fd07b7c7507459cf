# two spare islands after a patch. Island 01 has a NAND2 in use whose input B
# was taken off the tie net and left on no net, so it would float. Island 02
# has its only spare in use and no longer counts for reach, so flop_5 is 25 um
# from island 01 against a limit of 30 um. The spares are 2.1% of cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_input_floating ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 1080 ) ;
ROW core_row_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
- spare_01_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- spare_01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
- spare_01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 594 0 ) N ;
- spare_02_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 40014 0 ) N ;
- spare_02_inv_1 INVx1_ASAP7_75t_R + PLACED ( 40230 0 ) N ;
- u_drive_0 BUFx24_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_drive_1 BUFx24_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
- u_drive_2 BUFx24_ASAP7_75t_R + PLACED ( 3456 270 ) FS ;
- u_drive_3 BUFx24_ASAP7_75t_R + PLACED ( 5184 270 ) FS ;
- u_drive_4 BUFx24_ASAP7_75t_R + PLACED ( 6912 270 ) FS ;
- u_drive_5 BUFx24_ASAP7_75t_R + PLACED ( 8640 270 ) FS ;
- u_drive_6 BUFx24_ASAP7_75t_R + PLACED ( 10368 270 ) FS ;
- u_drive_7 BUFx24_ASAP7_75t_R + PLACED ( 12096 270 ) FS ;
- u_drive_8 BUFx24_ASAP7_75t_R + PLACED ( 13824 270 ) FS ;
- u_drive_9 BUFx24_ASAP7_75t_R + PLACED ( 15552 270 ) FS ;
- u_drive_10 BUFx24_ASAP7_75t_R + PLACED ( 17280 270 ) FS ;
- u_drive_11 BUFx24_ASAP7_75t_R + PLACED ( 19008 270 ) FS ;
- u_drive_12 BUFx24_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- u_drive_13 BUFx24_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
- u_drive_14 BUFx24_ASAP7_75t_R + PLACED ( 3456 540 ) N ;
- u_drive_15 BUFx24_ASAP7_75t_R + PLACED ( 5184 540 ) N ;
- u_drive_16 BUFx24_ASAP7_75t_R + PLACED ( 6912 540 ) N ;
- u_drive_17 BUFx24_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
- u_drive_18 BUFx24_ASAP7_75t_R + PLACED ( 10368 540 ) N ;
- u_drive_19 BUFx24_ASAP7_75t_R + PLACED ( 12096 540 ) N ;
- u_drive_20 BUFx24_ASAP7_75t_R + PLACED ( 13824 540 ) N ;
- u_drive_21 BUFx24_ASAP7_75t_R + PLACED ( 15552 540 ) N ;
- u_drive_22 BUFx24_ASAP7_75t_R + PLACED ( 17280 540 ) N ;
- u_drive_23 BUFx24_ASAP7_75t_R + PLACED ( 19008 540 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 810 ) FS ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3564 810 ) FS ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4752 810 ) FS ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 24948 810 ) FS ;
END COMPONENTS
NETS 5 ;
- spare_01_tie ( spare_01_tielo_1 L ) ( spare_01_inv_1 A ) ;
- spare_02_tie ( spare_02_tielo_1 L ) ;
- patch_select ( flop_5 QN ) ( spare_01_nand2_1 A ) ( spare_02_inv_1 A ) ;
- patch_nand ( spare_01_nand2_1 Y ) ( flop_1 D ) ;
- patch_inv ( spare_02_inv_1 Y ) ( flop_5 D ) ;
END NETS
END DESIGN
