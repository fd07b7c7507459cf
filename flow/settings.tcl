# llc_tag floorplan and scan settings

# SRAM masters
set tag_master fakeram7_2048x39
set weight_master fakeregfile_128x64
set sampler_master fakeram7_64x256
set macro_masters [list $tag_master $weight_master $sampler_master]

# outline, fixed at RTL freeze
# The core is the one that 53% starting utilization at an aspect of 1.6 gave the
# netlist of f70a121 (runs/005), inside a 2.16 um margin. Die and pins no longer
# follow the cell area, and flow/pins.tsv holds the pin positions of that floorplan.
set core_utilization 0.53
set core_margin 2.16
set die_area {0 0 421.2 264.87}
set core_area {2.16 2.16 419.04 262.71}

# channels between macro pin edges, in um
set tag_channel_min 18.0
set weight_channel 12.0
set sampler_channel 14.0

# keep-outs, in um
set macro_halo 1.08
set mouth_depth 5.4

# pin edges, by port pattern, and the table of positions
set pin_edges {
    south {req_* rsp_* clk rst_n scan_*}
    west {fill_* victim_*}
    east {bank_cmd*}
}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch 0.384
set pin_table [file join [file dirname [info script]] pins.tsv]

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains 16
