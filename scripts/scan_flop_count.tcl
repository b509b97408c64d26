# Scan flops that the chains must hold, from a layout's netlist
# Usage: tclsh scan_flop_count.tcl NETLIST [USED_SPARES]
# Spare flops stay off the chains (specification, Spare cells) and are left
# out, unless their scan input has left its tie net. A spare flop whose clock
# has left its tie net must be named in the list of used spares, which a
# metal fix's stage writes.

lassign $argv netlist used_file

set used {}
if {$used_file ne ""} {
  set file [open $used_file]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} {
      lappend used [lindex $line 1]
    }
  }
  close $file
}

set file [open $netlist]
set text [read $file]
close $file

set count 0
set unnamed {}
foreach {all master name pins} [regexp -all -inline {\n\s*(SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  if {![string match spare_* $name]} {
    incr count
    continue
  }
  set clock ""
  set scan_in ""
  regexp {\.CLK\(([^)]*)\)} $pins -> clock
  regexp {\.SI\(([^)]*)\)} $pins -> scan_in
  if {![string match spare_*_lo* $clock] && $name ni $used} {
    lappend unnamed $name
  }
  if {![string match spare_*_lo* $scan_in]} {
    incr count
  }
}

if {[llength $unnamed] > 0} {
  puts stderr "scan_flop_count: [llength $unnamed] spare flops clocked but not named as used, such as [lindex $unnamed 0]"
  exit 1
}
puts $count
