# Logic cells removed until about 1,600 um2 are gone, as from a smaller netlist in the same outline
set expected_failure utilization
set removed 0.0
foreach inst [$block getInsts] {
  if {$removed > 1600.0} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} {
    continue
  }
  set removed [expr {$removed + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  odb::dbInst_destroy $inst
}
