# twelve cells and one spare island, with flop_5 50 um from the island against a
# limit of 30 um. The spares are 2.0% of cell area, inside their range, so only
# the distance fails.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_distance_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 1080 ) ;
ROW core_row_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- spare_01_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- spare_01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
- u_drive_0 BUFx24_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- u_drive_1 BUFx24_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
- u_drive_2 BUFx24_ASAP7_75t_R + PLACED ( 3996 0 ) N ;
- u_drive_3 BUFx24_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_drive_4 BUFx24_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
- u_drive_5 BUFx24_ASAP7_75t_R + PLACED ( 3456 270 ) FS ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 540 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 49950 810 ) FS ;
END COMPONENTS
NETS 1 ;
- spare_01_tie ( spare_01_tielo_1 L ) ( spare_01_inv_1 A ) ;
END NETS
END DESIGN
