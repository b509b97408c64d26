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
puts [format "SPARE %-10s %-10s %-6s %5s %8s" cluster region kind cells um2]
set totals {}
foreach row $table {
  lassign $row cluster region kind count area
  puts [format "SPARE %-10s %-10s %-6s %5d %8.2f" $cluster $region $kind $count $area]
  dict incr totals $kind $count
}
dict for {kind count} $totals {
  puts [format "SPARE %-10s %-10s %-6s %5d" all all $kind $count]
}
puts "report_spares: [file tail $::env(CHECK_DEF)], $failures failed"
exit [expr {$failures > 0}]
