# A port register of lane 2's request hung on each leaf that clocks a
# register of lane 2's way-1 check, so that none of them is free of port
# registers
set expected_failure spares/lane2_check1/leaf
source [file join [file dirname [info script]] .. .. flow regions.tcl]

set ports {}
foreach inst [dict keys [port_path_registers]] {
  if {[regexp {g_rep\\?\[2\\?\]\.u_lane\.request} [$inst getName]]} {
    lappend ports $inst
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[check_unit_of [$inst getName]] eq "2/1" && [is_plain_register $inst]} {
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
}
if {[llength $ports] < [dict size $leaves]} {
  error "case: [llength $ports] request port registers for [dict size $leaves] leaves"
}
foreach name [dict keys $leaves] port [lrange $ports 0 [expr {[dict size $leaves] - 1}]] {
  set clock [$port findITerm CLK]
  $clock disconnect
  $clock connect [$block findNet $name]
}
