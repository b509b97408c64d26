# Kloof-KVP four-lane derivative: its layout and sign-off settings, shared by both grades

# Layout from make, one for both grades: synthesis, the ECO stage's DEF and
# the merged GDS
[files]
synth = "build/kloof_kvp4/synth/kloof_kvp4.v"
def = "build/kloof_kvp4/pnr/6_eco.def"
gds = "build/kloof_kvp4/views/kloof_kvp4.gds"

# The seven-layer stack is a variant platform: the technology LEF cut to M7
# at build time, the kit's LVT and SLVT cells, and the SRAM, which has no
# layout in the kit
[platform]
lef = [
  "build/kit/tech7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
]
gds = [
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]
netlist = [
  "$PDK_ROOT/asap7/netlist/asap7sc7p5t_28_L.sp",
  "$PDK_ROOT/asap7/netlist/asap7sc7p5t_28_SL.sp",
]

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
# The chip's M7 feed points that the grid stage prints, 40 um apart, VSS
# 10 um east of VDD, without the points in the north-east keep-out
sources.VDD = [
  ["M7", 5.430, 12.070],
  ["M7", 5.430, 52.070],
  ["M7", 5.430, 92.070],
  ["M7", 5.430, 132.070],
  ["M7", 5.430, 172.070],
  ["M7", 45.430, 12.070],
  ["M7", 45.430, 52.070],
  ["M7", 45.430, 92.070],
  ["M7", 45.430, 132.070],
  ["M7", 45.430, 172.070],
  ["M7", 85.430, 12.070],
  ["M7", 85.430, 52.070],
  ["M7", 85.430, 92.070],
  ["M7", 85.430, 132.070],
  ["M7", 85.430, 172.070],
  ["M7", 125.430, 12.070],
  ["M7", 125.430, 52.070],
  ["M7", 125.430, 92.070],
  ["M7", 125.430, 132.070],
  ["M7", 125.430, 172.070],
  ["M7", 165.430, 12.070],
  ["M7", 165.430, 52.070],
  ["M7", 165.430, 92.070],
  ["M7", 165.430, 132.070],
  ["M7", 165.430, 172.070],
  ["M7", 205.430, 12.070],
  ["M7", 205.430, 52.070],
  ["M7", 205.430, 92.070],
  ["M7", 205.430, 132.070],
]
sources.VSS = [
  ["M7", 15.430, 12.070],
  ["M7", 15.430, 52.070],
  ["M7", 15.430, 92.070],
  ["M7", 15.430, 132.070],
  ["M7", 15.430, 172.070],
  ["M7", 55.430, 12.070],
  ["M7", 55.430, 52.070],
  ["M7", 55.430, 92.070],
  ["M7", 55.430, 132.070],
  ["M7", 55.430, 172.070],
  ["M7", 95.430, 12.070],
  ["M7", 95.430, 52.070],
  ["M7", 95.430, 92.070],
  ["M7", 95.430, 132.070],
  ["M7", 95.430, 172.070],
  ["M7", 135.430, 12.070],
  ["M7", 135.430, 52.070],
  ["M7", 135.430, 92.070],
  ["M7", 135.430, 132.070],
  ["M7", 135.430, 172.070],
  ["M7", 175.430, 12.070],
  ["M7", 175.430, 52.070],
  ["M7", 175.430, 92.070],
  ["M7", 175.430, 132.070],
  ["M7", 175.430, 172.070],
  ["M7", 215.430, 12.070],
  ["M7", 215.430, 52.070],
  ["M7", 215.430, 92.070],
  ["M7", 215.430, 132.070],
]

# Status codes stop at 5, so bit 3 of every lane's status is tied low
[[allow]]
what = "constant_output"
names = ["lane_rsp_data[3]", "lane_rsp_data[35]", "lane_rsp_data[67]", "lane_rsp_data[99]"]
reason = "no lookup status above 5 exists, so status bit 3 is always 0"

# The valid bit of a command's entry has no meaning at the port
[[allow]]
what = "unread_input"
names = ["mnt_cmd_data[75]"]
reason = "an insert always stores its entry with the valid bit set and an invalidate compares only index and generation, so command bit 75 is read by no command (Kloof-KVP interface, maintenance commands)"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_kvp.u_commit_xing.request", "u_kvp.u_commit_xing.acknowledge", "u_kvp.u_snap_xing.request", "u_kvp.u_snap_xing.acknowledge"]
reason = "four-phase handshake request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_kvp.u_commit_xing.hold", "u_kvp.u_commit_xing.answer", "u_kvp.u_snap_xing.hold"]
reason = "held handshake data, copied when the request rises and read only after the synchronized request or acknowledge is seen"
