# floorplan settings that expect the bank command on the west edge

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set pin_edges {
    south {req_* rsp_* clk rst_n scan_*}
    west {fill_* victim_* bank_cmd*}
}
