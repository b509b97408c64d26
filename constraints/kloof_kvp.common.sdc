# Kloof-KVP constraints of both modes, in ps and fF

# Instance path of the five-lane core, empty where it is the top
if {![info exists kvp_core]} {
  set kvp_core ""
}

# Clocks
create_clock -name clk -period $kvp_clk_period [get_ports clk]
create_clock -name ring_clk -period $kvp_ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
if {$kvp_mode eq "func"} {
  # Functional mode: scan_en is held low, so every scan flop takes its data input
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: scan_en is held high, so every scan flop takes its chain input
  set_case_analysis 1 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_clk_reference [at_mean_arrival ring_clk]

# Lane interface
set lane_inputs [get_ports {lane_req_valid* lane_req_data*}]
set_input_delay {*}$clk_reference -max [expr {0.45 * $kvp_clk_period}] $lane_inputs
set_input_delay {*}$clk_reference -min 0 $lane_inputs

set lane_outputs [get_ports {lane_slot_open* lane_rsp_valid* lane_rsp_data*}]
set_output_delay {*}$clk_reference -max [expr {0.40 * $kvp_clk_period}] $lane_outputs
set_output_delay {*}$clk_reference -min 0 $lane_outputs

# Maintenance interface
set maintenance_inputs [get_ports {mnt_cmd_valid mnt_cmd_data*}]
set_input_delay {*}$clk_reference -max [expr {0.50 * $kvp_clk_period}] $maintenance_inputs
set_input_delay {*}$clk_reference -min 0 $maintenance_inputs

set maintenance_outputs [get_ports {mnt_cmd_ready mnt_cpl_valid mnt_cpl_data*}]
set_output_delay {*}$clk_reference -max [expr {0.50 * $kvp_clk_period}] $maintenance_outputs
set_output_delay {*}$clk_reference -min 0 $maintenance_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clk_reference -max [expr {0.50 * $kvp_ring_clk_period}] $ring_inputs
set_input_delay {*}$ring_clk_reference -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clk_reference -max [expr {0.50 * $kvp_ring_clk_period}] $ring_outputs
set_output_delay {*}$ring_clk_reference -min 0 $ring_outputs

# Scan ports
# Chains 0 to 13 hold clk registers and chains 14 and 15 the ring_clk
# registers. Scan stitching must keep to this split, since each chain's ports
# are timed against its own clock.
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set ring_clk_chains {14 15}

proc chain_ports {name chains} {
  get_ports [lmap chain $chains {format {%s[%d]} $name $chain}]
}

set_input_delay {*}$clk_reference -max [expr {0.40 * $kvp_clk_period}] [chain_ports scan_in $clk_chains]
set_input_delay {*}$clk_reference -min 0 [chain_ports scan_in $clk_chains]
set_output_delay {*}$clk_reference -max [expr {0.40 * $kvp_clk_period}] [chain_ports scan_out $clk_chains]
set_output_delay {*}$clk_reference -min 0 [chain_ports scan_out $clk_chains]

set_input_delay {*}$ring_clk_reference -max [expr {0.40 * $kvp_ring_clk_period}] [chain_ports scan_in $ring_clk_chains]
set_input_delay {*}$ring_clk_reference -min 0 [chain_ports scan_in $ring_clk_chains]
set_output_delay {*}$ring_clk_reference -max [expr {0.40 * $kvp_ring_clk_period}] [chain_ports scan_out $ring_clk_chains]
set_output_delay {*}$ring_clk_reference -min 0 [chain_ports scan_out $ring_clk_chains]

# scan_en serves the chains of both clocks
set_input_delay {*}$clk_reference -max [expr {0.40 * $kvp_clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clk_reference -max [expr {0.40 * $kvp_ring_clk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clk_reference -min 0 -add_delay [get_ports scan_en]

# Resets
# rst_n is asynchronous and feeds only its two-flop synchronizer. Its wire is
# held within one clk period and has no hold check.
set_max_delay -ignore_clock_latency $kvp_clk_period -from [get_ports rst_n]
# Asynchronous reset input, no hold check
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise feeds only its synchronizer, within one ring_clk period.
set_max_delay -ignore_clock_latency $kvp_ring_clk_period -from [get_ports ring_rst_n]
# Asynchronous reset input, no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# Commit handshake, ring_clk to clk
# The request reaches the core through a two-flop synchronizer. The seeds in
# the hold registers were loaded with the request's rise and are read only
# after the second stage has seen it, so both need only arrive within one clk
# period.
set_max_delay -ignore_clock_latency $kvp_clk_period -to [get_pins ${kvp_core}u_commit_xing.u_request_sync.meta*/D]
# Crossing into the synchronizer, no hold check
set_false_path -hold -to [get_pins ${kvp_core}u_commit_xing.u_request_sync.meta*/D]
# Held seeds and kick bound, stable while the core reads them
set_max_delay -ignore_clock_latency $kvp_clk_period -from [get_cells ${kvp_core}u_commit_xing.hold*] -to [get_clocks clk]
# Held data crossing, no hold check
set_false_path -hold -from [get_cells ${kvp_core}u_commit_xing.hold*] -to [get_clocks clk]
# The acknowledge returns through the ring's synchronizer within one ring_clk period.
set_max_delay -ignore_clock_latency $kvp_ring_clk_period -to [get_pins ${kvp_core}u_commit_xing.u_acknowledge_sync.meta*/D]
# Crossing into the synchronizer, no hold check
set_false_path -hold -to [get_pins ${kvp_core}u_commit_xing.u_acknowledge_sync.meta*/D]
# The core's answer is loaded before the acknowledge rises and read by the ring
# only after it has seen the acknowledge, so one ring_clk period suffices.
set_max_delay -ignore_clock_latency $kvp_ring_clk_period -from [get_cells ${kvp_core}u_commit_xing.answer*] -to [get_clocks ring_clk]
# Held answer crossing, no hold check
set_false_path -hold -from [get_cells ${kvp_core}u_commit_xing.answer*] -to [get_clocks ring_clk]

# Snapshot handshake, clk to ring_clk
# Request and held counters reach the ring within one ring_clk period, as for
# the commit. Its answer is a constant and has no register.
set_max_delay -ignore_clock_latency $kvp_ring_clk_period -to [get_pins ${kvp_core}u_snap_xing.u_request_sync.meta*/D]
# Crossing into the synchronizer, no hold check
set_false_path -hold -to [get_pins ${kvp_core}u_snap_xing.u_request_sync.meta*/D]
# Held counters, stable while the ring copies them
set_max_delay -ignore_clock_latency $kvp_ring_clk_period -from [get_cells ${kvp_core}u_snap_xing.hold*] -to [get_clocks ring_clk]
# Held data crossing, no hold check
set_false_path -hold -from [get_cells ${kvp_core}u_snap_xing.hold*] -to [get_clocks ring_clk]
# The acknowledge returns through the core's synchronizer within one clk period.
set_max_delay -ignore_clock_latency $kvp_clk_period -to [get_pins ${kvp_core}u_snap_xing.u_acknowledge_sync.meta*/D]
# Crossing into the synchronizer, no hold check
set_false_path -hold -to [get_pins ${kvp_core}u_snap_xing.u_acknowledge_sync.meta*/D]
