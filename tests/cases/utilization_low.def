# core that leaves 48% utilization after floorplanning, against the target of 53%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 10800 ) ;
ROW core_row_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_4 asap7sc7p5t 0 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_5 asap7sc7p5t 0 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_6 asap7sc7p5t 0 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_7 asap7sc7p5t 0 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_8 asap7sc7p5t 0 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_9 asap7sc7p5t 0 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_10 asap7sc7p5t 0 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_11 asap7sc7p5t 0 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_12 asap7sc7p5t 0 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_13 asap7sc7p5t 0 3510 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_14 asap7sc7p5t 0 3780 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_15 asap7sc7p5t 0 4050 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_16 asap7sc7p5t 0 4320 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_17 asap7sc7p5t 0 4590 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_18 asap7sc7p5t 0 4860 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_19 asap7sc7p5t 0 5130 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_20 asap7sc7p5t 0 5400 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_21 asap7sc7p5t 0 5670 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_22 asap7sc7p5t 0 5940 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_23 asap7sc7p5t 0 6210 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_24 asap7sc7p5t 0 6480 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_25 asap7sc7p5t 0 6750 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_26 asap7sc7p5t 0 7020 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_27 asap7sc7p5t 0 7290 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_28 asap7sc7p5t 0 7560 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_29 asap7sc7p5t 0 7830 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_30 asap7sc7p5t 0 8100 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_31 asap7sc7p5t 0 8370 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_32 asap7sc7p5t 0 8640 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_33 asap7sc7p5t 0 8910 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_34 asap7sc7p5t 0 9180 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_35 asap7sc7p5t 0 9450 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_36 asap7sc7p5t 0 9720 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_37 asap7sc7p5t 0 9990 FS DO 1000 BY 1 STEP 54 0 ;
ROW core_row_38 asap7sc7p5t 0 10260 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_39 asap7sc7p5t 0 10530 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
- u_weight fakeregfile_128x64 + UNPLACED ;
- u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
- u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
- u_inv_3 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- u_inv_4 INVx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
- u_inv_5 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- u_inv_6 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
- u_inv_7 INVx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
- u_inv_8 INVx1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
- u_inv_9 INVx1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
- u_inv_10 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- u_inv_11 INVx1_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
- u_inv_12 INVx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
- u_inv_13 INVx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
- u_inv_14 INVx1_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
- u_inv_15 INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- u_inv_16 INVx1_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
- u_inv_17 INVx1_ASAP7_75t_R + PLACED ( 3672 0 ) N ;
- u_inv_18 INVx1_ASAP7_75t_R + PLACED ( 3888 0 ) N ;
- u_inv_19 INVx1_ASAP7_75t_R + PLACED ( 4104 0 ) N ;
- u_inv_20 INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- u_inv_21 INVx1_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
- u_inv_22 INVx1_ASAP7_75t_R + PLACED ( 4752 0 ) N ;
- u_inv_23 INVx1_ASAP7_75t_R + PLACED ( 4968 0 ) N ;
END COMPONENTS
END DESIGN
