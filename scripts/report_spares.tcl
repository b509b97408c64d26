# Spare cells of a layout DEF by cluster, region and kind

source [file join [file dirname [info script]] .. flow regions.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set failures 0
proc verdict {ok item detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set table [check_spares $::env(MACRO_HALO_UM)]

# Table
puts [format "SPARE %-10s %-10s %-6s %5s %8s %5s %5s" cluster region kind cells um2 used free]
set totals {}
set taken {}
foreach row $table {
  lassign $row cluster region kind count area used
  puts [format "SPARE %-10s %-10s %-6s %5d %8.2f %5d %5d" $cluster $region $kind $count $area $used [expr {$count - $used}]]
  dict incr totals $kind $count
  dict incr taken $kind $used
}
dict for {kind count} $totals {
  set used [dict get $taken $kind]
  puts [format "SPARE %-10s %-10s %-6s %5d %8s %5d %5d" all all $kind $count "" $used [expr {$count - $used}]]
}
dict for {name role} $spare_used {
  puts "USED $name $role"
}
puts "report_spares: [file tail $::env(CHECK_DEF)], $failures failed"
exit [expr {$failures > 0}]
