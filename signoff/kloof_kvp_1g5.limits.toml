# Kloof-KVP key-validation block, 1.5 GHz speed grade, flat on the seven-layer ASAP7 stack
kind = "block"
kit = "asap7"

# Ceiling at twice the plan of about 50,000 synthesized cells at five lanes, with
# the stages that the faster clock may add
cells = 100000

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
period_ns = 0.6667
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

# Outline: the 1.5 GHz grade is a drop-in for the 1.35 GHz block and keeps its
# outline, 245.646 x 204.930 um (50,340 um2), which the 58% rule gave for the
# five-lane netlist; the ceiling is the same as the 1.35 GHz block's.
[[goal]]
figure = "die_area_um2"
max = 51000

# Power at TT on the workload: at most 80% of the last release's 204.9 mW
[[goal]]
figure = "power_mw"
max = 163.9
