# three hold buffers, 17% of the 1.3 um2 of cells, against a limit below 10%;
# cfg_hold_reg is a register and is not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW core_row_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW core_row_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 216 0 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
- cfg_hold_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- u_nand NAND2x1_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 1512 270 ) FS ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
- clk_leaf ( clkbuf_0_clk Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( cfg_hold_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
