# Kloof-KVP four-lane derivative, 1.5 GHz grade, flat on the seven-layer ASAP7 stack
include = ["signoff/kloof_kvp4_1g5.limits.toml", "signoff/kloof_kvp4.layout.toml"]
design = "designs/kloof_kvp4_1g5.json"

[[mode]]
name = "func"
sdc = ["constraints/kloof_kvp4_1g5.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kloof_kvp4.shift.sdc"]

# The chip's transport pipelines take every response in cycle n+10 with no
# backpressure, so the latency is held at exactly 10 at both grades
[[goal]]
figure = "bench_max_latency_cycles"
min = 10
max = 10
