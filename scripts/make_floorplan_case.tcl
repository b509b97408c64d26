# Writes a bad copy of a placed DEF for the floorplan check's own test

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {lane way bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "g_rep\\\\?\\\[$lane\\\\?\\\]\[./\]u_way$way\[./\]u_bank$bank\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "case: no macro for lane $lane way $way bank $bank"
}

source $::env(CASE_SCRIPT)
write_def $::env(CASE_DEF)
