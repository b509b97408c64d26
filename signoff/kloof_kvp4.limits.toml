# Kloof-KVP four-lane key-validation block, flat on the seven-layer ASAP7 stack
kind = "block"
kit = "asap7"

# Ceiling at twice the plan of about 39,000 synthesized cells at four lanes
cells = 78000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.5 }

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Port budgets keep their share of the period in both modes

# Lane interface
[[timing.port]]
name = ["lane_req_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["lane_rsp_*", "lane_slot_open"]
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

# Maintenance interface
[[timing.port]]
name = ["mnt_cmd_valid", "mnt_cmd_data"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["mnt_cmd_ready", "mnt_cpl_*"]
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

# Scan
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput, in checks per 1,000 core cycles over whole 16-cycle frames
[[goal]]
figure = "bench_checks_per_kcycle"
min = 3750

# Request to response, in core cycles, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline: a 1.2:1 rectangle whose cells fill 58% of the area that the 16 SRAMs,
# their 1 um halos and the keep-out leave. For the four-lane netlist that is
# about 220.8 x 184.2 um (40,700 um2); the ceiling leaves room for the frozen
# netlist's final count.
[[goal]]
figure = "die_area_um2"
max = 41500

# Power at TT on the workload: at most 80% of the last release's 154.8 mW
[[goal]]
figure = "power_mw"
max = 123.8
