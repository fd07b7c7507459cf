# llc_tag floorplan and scan settings

# SRAM masters
set tag_master fakeram7_2048x39
set weight_master fakeregfile_128x64
set sampler_master fakeram7_64x256
set macro_masters [list $tag_master $weight_master $sampler_master]

# outline
set core_utilization 0.53
set core_aspect 1.6
set core_margin 2.16

# channels between macro pin edges, in um
set tag_channel_min 18.0
set weight_channel 12.0
set sampler_channel 14.0

# keep-outs, in um
set macro_halo 1.08
set mouth_depth 5.4

# pin edges, by port pattern
set pin_edges {
    south {req_* rsp_* clk rst_n scan_*}
    west {fill_* victim_*}
    east {bank_cmd*}
}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch 0.384

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains 16
