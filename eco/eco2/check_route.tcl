# llc_tag eco2: the router's own design-rule check over a box of a saved database,
# in a session of its own. In the session that routed, check_drc reads the
# router's copy of the design, in which the held nets were special, and finds
# nothing against them.
#
# CHECK_ODB: the database; CHECK_BOX: x1 y1 x2 y2 in database units;
# CHECK_REPORT: the report to write.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The check wants the block's top routing layer at the stack's top, else it
# stops on the first net with wires above it (DRT-0415).
$block setMaxRoutingLayer [[$block getTech] getRoutingLayerCount]
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name eco2_check
