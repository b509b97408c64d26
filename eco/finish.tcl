# The spliced layout as the ECO stage's database, with its checks and timing

source [file join [file dirname [info script]] .. flow setup.tcl]
read_libraries slow fast
set ::clock_tree_built 1

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [result_path $::env(ECO_STAGE).def]
read_timing_setup
set_layers

# Opens, shorts and spacing on the whole layout
set opens [check_wiring]
detailed_route -check_only -output_drc [report_path $::env(ECO_STAGE)_drc.rpt] -verbose 0
set file [open [report_path $::env(ECO_STAGE)_drc.rpt]]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
puts "$::env(ECO_STAGE): $opens wiring faults, $markers routing markers"
if {$opens > 0 || $markers > 0} {
  error "$::env(ECO_STAGE): the spliced wiring has faults"
}
write_db [result_path $::env(ECO_STAGE).odb]

# Routed timing at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [result_path $::env(ECO_STAGE).spef]
read_constraints_on {
  foreach corner {slow fast} {
    read_spef -corner $corner [result_path $::env(ECO_STAGE).spef]
  }
}
report_stage $::env(ECO_STAGE)
