# Copy of a netlist with one scan link cut: the scan input of one flop in the
# middle of a chain is left open. Arguments: netlist, chain report, output,
# chain number.

lassign $argv netlist_path report_path output_path chain

# Flop in the middle of the chain
set report [open $report_path r]
set members {}
set current -1
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set current $number
  } elseif {$current == $chain} {
    lappend members [string map {\\ {}} [string trim $line]]
  }
}
close $report
if {[llength $members] < 3} {
  error "chain $chain has [llength $members] flops in $report_path"
}
set victim [lindex $members [expr {[llength $members] / 2}]]

# Its instance and SI connection in the netlist
set input [open $netlist_path r]
set text [read $input]
close $input
set start [string first " \\$victim " $text]
if {$start < 0} {
  error "no instance $victim in $netlist_path"
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
set cut [regsub {\.SI\([^)]*\)} $instance {.SI()}]
if {$cut eq $instance} {
  error "$victim has no SI connection"
}

set output [open $output_path w]
puts -nonewline $output [string replace $text $start $end $cut]
close $output
puts "scan_cut_link: chain $chain cut at $victim"
