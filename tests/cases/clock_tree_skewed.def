# a clock tree that gates one flip-flop of three and reaches two of them
# through a slow branch (see clock_tree_skewed.spef)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW core_row_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW core_row_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 216 0 ) N ;
- clkbuf_a BUFx4_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- clkbuf_b BUFx4_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- icg_0 ICGx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
- u_tag fakeram7_2048x39 + UNPLACED ;
- u_weight fakeregfile_128x64 + UNPLACED ;
- u_sampler fakeram7_64x256 + UNPLACED ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
- trunk ( clkbuf_root Y ) ( clkbuf_a A ) ( clkbuf_b A ) + USE CLOCK ;
- leaf_a ( clkbuf_a Y ) ( icg_0 CLK ) ( u_tag clk ) ( u_weight rclk ) ( u_weight wclk ) ( u_sampler clk ) + USE CLOCK ;
- leaf_gated ( icg_0 GCLK ) ( flop_0 CLK ) + USE CLOCK ;
- leaf_b ( clkbuf_b Y ) ( flop_1 CLK ) ( flop_2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
