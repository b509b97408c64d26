# Kloof-KVP, flat on the seven-layer ASAP7 stack
include = "signoff/kloof_kvp.limits.toml"
design = "design.json"

# The project's own model: a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement"

# Activity for power comes from the sustained workload
[power]
workload = "test=workload"
