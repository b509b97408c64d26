# Logical netlist of a layout DEF, without taps, fill and decaps

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Cells with supply pins only have no logic
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "write_netlist: $removed cells without signal pins left out"

write_verilog $::env(NETLIST_OUT)
