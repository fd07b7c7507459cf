# llc_tag eco2: one routing round of the changed nets, in a session of its own
#
# ROUTE_IN: the patched database with the changed nets unrouted; ROUTE_DATA:
# the round's changed nets, the held nets freed to move, the region, the
# layers and the markers that the keep-outs come from, written by
# route_changed_nets; ROUTE_REPORT: the router's own report; ROUTE_OUT: the
# database to write.
source $::env(ECO_DIR)/route_held.tcl
source $::env(ROUTE_DATA)
read_db $::env(ROUTE_IN)
route_round [ord::get_db_block] $changed_names $freed $region $top_layer $clock_layers $held_markers $::env(ROUTE_REPORT)
write_db $::env(ROUTE_OUT)
