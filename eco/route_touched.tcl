# Routing of the touched nets alone
# Every other net arrives as special wiring, which the router avoids and
# never moves, so the held wires stay exactly as release 2.0 laid them.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set_layers

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -output_drc [report_path zero_access_route_drc.rpt] -verbose 1
write_def [result_path 7_3_routed.def]
