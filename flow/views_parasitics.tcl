# Parasitics of the hand-off views, extracted as sign-off extracts them
#
# The views' SPEF is written by OpenROAD's extraction from the routed DEF,
# with the kit's full rules and its via resistances, which is sign-off's own
# recipe. The router's extraction, which the layout stages use, read 14% more
# capacitance from the same layout, and the views' port slacks then stood up
# to 27 ps from sign-off's (run views-2).

# Liberty sets the units of the kit's RC script
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# Via resistance
# Neither the technology LEF nor the rules give a via any resistance. The
# kit's RC script puts its values into the database, as sign-off does.
source $::env(SET_RC_TCL)

# Extraction
# The kit has one set of rules, so both corners get the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF_SLOW)
file copy -force $::env(VIEWS_SPEF_SLOW) $::env(VIEWS_SPEF_FAST)
puts "views_parasitics: $::env(VIEWS_SPEF_SLOW) and $::env(VIEWS_SPEF_FAST)"
