# Hand-made parasitics for the skewed clock-tree case: one slow leaf net
# tclsh tests/cases/clock_tree_skewed_parasitics.tcl OUT.spef

set file [open [lindex $argv 0] w]
puts -nonewline $file {
*SPEF "IEEE 1481-1998"
*DESIGN "clock_tree_skewed"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET leaf_b 60
*CONN
*I clkbuf_b:Y O
*I flop_1:CLK I
*I flop_2:CLK I
*CAP
1 leaf_b:1 60
2 flop_1:CLK 10
3 flop_2:CLK 10
*RES
1 clkbuf_b:Y leaf_b:1 4000
2 leaf_b:1 flop_1:CLK 500
3 leaf_b:1 flop_2:CLK 500
*END
}
close $file
