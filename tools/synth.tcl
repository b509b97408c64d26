# gatesyn synthesis of the block; the Makefile passes its settings in the environment

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)

set_thread_count $::env(NUM_THREADS)

# Libraries, the SRAM's last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)

# Registers
# Every register of the RTL keeps its own flop under its own name and polarity,
# also where it is constant or equal to another from reset on. Sign-off pairs
# the netlist's registers with the RTL's by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and functional constraints
set parameters {}
foreach parameter $::env(TOP_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Clock gates
# The RTL places each ICG through its wrapper. dont_touch keeps one whose
# enable synthesis can prove constant.
set_dont_touch [get_cells *u_icg]

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt

write_netlist $out/$top.v
