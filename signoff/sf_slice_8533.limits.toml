kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.9375

# clocks by mode
# clk_core in func is the LPDDR5X-8533 CK, 1066.7 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface
[[timing.port]]
name = "hn_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "prb_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput and latency
[[goal]]
figure = "bench_lookups_per_cycle"
min = 0.99

[[goal]]
figure = "bench_random_lookups_per_cycle"

[[goal]]
figure = "bench_idle_latency_cycles"
max = 8

# the slot of sf_slice: die 227.72 x 153.12 um, as in release 1.x
[[goal]]
figure = "die_area_um2"
min = 34770
max = 34970

[[goal]]
figure = "die_width_um"
min = 227.71
max = 227.73

[[goal]]
figure = "die_height_um"
min = 153.11
max = 153.13

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x128 = 2.5
