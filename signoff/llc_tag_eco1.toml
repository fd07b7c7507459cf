include = ["signoff/llc_tag.limits.toml", "signoff/llc_tag.sources.toml"]
name = "llc_tag_eco1"
design = "build/eco1/design.json"
patience = 4

# ECO build folder, as eco/eco.mk's ECO1_BUILD, and the 1.0 layout that it starts from
[vars]
eco = "build/eco1"
flow = "build/flow"

[files]
synth = "$eco/synth/results/asap7/llc_tag/eco1/1_2_yosys.v"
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

# the released layout, kept but for the cells that the patch removes
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
