include = ["signoff/llc_tag.limits.toml", "signoff/llc_tag.sources.toml"]
name = "llc_tag_eco2"
design = "build/eco2/design.json"
patience = 4

# ECO build folder, as eco/eco.mk's ECO2_BUILD, and the 1.1 layout that it starts from
[vars]
eco = "build/eco2"
start = "build/eco1"

[files]
synth = "$eco/synth/results/asap7/llc_tag/eco2/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into 16 chains after global placement"

[[allow]]
what = "constant_output"
names = ["victim_data[54]", "victim_data[55]"]
reason = "reserved bits of the victim record, 0 by the specification"

[[allow]]
what = "unread_input"
names = ["req_flit[71]", "req_flit[72]", "req_flit[73]", "req_flit[74]", "req_flit[75]", "req_flit[76]", "req_flit[77]", "req_flit[78]", "req_flit[79]", "fill_data[51]", "fill_data[52]", "fill_data[53]", "fill_data[54]", "fill_data[55]", "fill_data[56]", "fill_data[57]", "fill_data[58]", "fill_data[59]", "fill_data[60]", "fill_data[61]", "fill_data[62]", "fill_data[63]"]
reason = "the requesting core and the reserved bits of the flit, and the reserved bits of the fill, which the specification has the block ignore"

# The 1.1 layout, of which only wires and vias on M1 to M4 and V1 to V3 may
# change. Cells, their places, the fill and everything from V4 up stay as they
# are.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO on the 1.1 spares, routed on M1 to M4"

# The ECO's own bounds. The stage counted 47 nets to route before the first
# route (19 new spare outputs, the nets that gain or lose a pin and the tie
# nets of the used spares) and one net left without a load, hence 60.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# hand-off views of 1.2 in views/eco2 (make eco2-views-commit), each against the
# one that make eco2-views writes from the ECO layout
[[rebuilt]]
committed = "views/eco2/llc_tag.lef"
built = "$eco/views/llc_tag.lef"

[[rebuilt]]
committed = "views/eco2/llc_tag_ss.lib"
built = "$eco/views/llc_tag_ss.lib"

[[rebuilt]]
committed = "views/eco2/llc_tag_tt.lib"
built = "$eco/views/llc_tag_tt.lib"

[[rebuilt]]
committed = "views/eco2/llc_tag_ff.lib"
built = "$eco/views/llc_tag_ff.lib"
