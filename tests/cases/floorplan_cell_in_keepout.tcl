# One standard cell placed inside the keep-out
set expected_failure keep-out/instances
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] right top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {$right - 10 * $dbu}] [expr {$top - 10 * $dbu}]
    break
  }
}
