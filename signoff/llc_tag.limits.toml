# llc_tag: the specification's limits for the LLC slice tag block

kind = "block"
kit = "asap7"

# planned size: the first estimate of 48,000 cells was corrected to the
# synthesised 24,881 cells at 14 ways, the top of the sizing range, and is
# held at twice that
cells = 50000

[limits]
ir_drop_pct = 3

# signals on M1 to M7; M8 and M9 belong to the chip grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis
[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0

# slice clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# mesh stop, south edge
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# miss handling, west edge
[[timing.port]]
name = ["fill_*", "victim_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# data-bank command, east edge
[[timing.port]]
name = ["bank_cmd*"]
modes = ["func"]
output_ns = [0.0, 0.350]
load_ff = 5

# clock, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in shift mode, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one lookup every two cycles, sustained
[[goal]]
figure = "bench_lookup_interval_cycles"
max = 2.0

# hit accepted to data-bank command, without contention
[[goal]]
figure = "bench_max_hit_command_latency_cycles"
max = 6

# request accepted to response with the reuse verdict, without contention
[[goal]]
figure = "bench_max_response_latency_cycles"
max = 7

# outline fixed at RTL freeze: core from a starting utilization of 53%,
# about 1.6 times as wide as tall, 111,563 um2 of die
[[goal]]
figure = "die_area_um2"
min = 111000
max = 112100
