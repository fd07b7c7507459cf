name,figure,value
llc_tag,bench_busy_end_ns,6960.5
llc_tag,bench_busy_start_ns,4961.5
llc_tag,bench_hit_command_latency_cycles,5
llc_tag,bench_idle_end_ns,10372.5
llc_tag,bench_idle_start_ns,8173.5
llc_tag,bench_lookup_interval_cycles,2
llc_tag,bench_response_latency_cycles,6
llc_tag,cell_area_um2,4983.37
llc_tag,core_area_um2,108618
llc_tag,die_area_um2,111563
llc_tag,excepted_endpoints,0
llc_tag,exceptions,2
llc_tag,hold_slack_ns,0.002605
llc_tag,period_ns,1
llc_tag,power_mw,145.823
llc_tag,setup_slack_ns,0.014012
llc_tag,synth_cells,27003
llc_tag,timed_endpoints,25916
llc_tag,wire_length_um,508169
llc_tag_eco1,bench_busy_end_ns,6962.5
llc_tag_eco1,bench_busy_start_ns,4963.5
llc_tag_eco1,bench_hit_command_latency_cycles,5
llc_tag_eco1,bench_idle_end_ns,9176.5
llc_tag_eco1,bench_idle_start_ns,6977.5
llc_tag_eco1,bench_lookup_interval_cycles,2
llc_tag_eco1,bench_response_latency_cycles,6
llc_tag_eco1,cell_area_um2,4623.52
llc_tag_eco1,core_area_um2,108618
llc_tag_eco1,die_area_um2,111563
llc_tag_eco1,excepted_endpoints,0
llc_tag_eco1,exceptions,2
llc_tag_eco1,hold_slack_ns,0.008068
llc_tag_eco1,period_ns,1
llc_tag_eco1,power_mw,144.154
llc_tag_eco1,setup_slack_ns,0.040998
llc_tag_eco1,synth_cells,25042
llc_tag_eco1,timed_endpoints,23902
llc_tag_eco1,wire_length_um,495637
llc_tag_eco2,bench_busy_end_ns,6962.5
llc_tag_eco2,bench_busy_start_ns,4963.5
llc_tag_eco2,bench_hit_command_latency_cycles,5
llc_tag_eco2,bench_idle_end_ns,9176.5
llc_tag_eco2,bench_idle_start_ns,6977.5
llc_tag_eco2,bench_lookup_interval_cycles,2
llc_tag_eco2,bench_response_latency_cycles,6
llc_tag_eco2,cell_area_um2,4623.52
llc_tag_eco2,core_area_um2,108618
llc_tag_eco2,die_area_um2,111563
llc_tag_eco2,excepted_endpoints,0
llc_tag_eco2,exceptions,2
llc_tag_eco2,hold_slack_ns,0.008068
llc_tag_eco2,period_ns,1
llc_tag_eco2,power_mw,144.154
llc_tag_eco2,setup_slack_ns,0.040738
llc_tag_eco2,synth_cells,24983
llc_tag_eco2,timed_endpoints,23902
llc_tag_eco2,wire_length_um,496776
