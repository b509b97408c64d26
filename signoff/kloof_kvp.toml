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

# Status codes stop at 5, so bit 3 of every lane's status is tied low
[[allow]]
what = "constant_output"
names = ["lane_rsp_data[3]", "lane_rsp_data[35]", "lane_rsp_data[67]", "lane_rsp_data[99]"]
reason = "no lookup status above 5 exists, so status bit 3 is always 0"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_xing.request", "u_commit_xing.acknowledge", "u_snap_xing.request", "u_snap_xing.acknowledge"]
reason = "four-phase handshake request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_commit_xing.hold", "u_commit_xing.answer", "u_snap_xing.hold"]
reason = "held handshake data, copied when the request rises and read only after the synchronized request or acknowledge is seen"
