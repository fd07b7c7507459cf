# ten cells, four of them SLVT (40%), against a limit of 28%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW core_row_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW core_row_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
- u_nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- u_nand_2 NAND2x1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
- u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
- u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
- u_xor_0 XOR2x2_ASAP7_75t_SL + PLACED ( 216 270 ) FS ;
- u_xor_1 XOR2x2_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
- u_ao_0 AO21x1_ASAP7_75t_SL + PLACED ( 1944 270 ) FS ;
- u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 2808 270 ) FS ;
END COMPONENTS
END DESIGN
