# Copy of a netlist with one gate changed to another of the same pins.
# Arguments: netlist, output, cell, replacement cell.

lassign $argv netlist_path output_path cell replacement

set input [open $netlist_path r]
set text [read $input]
close $input

set start [string first "\n $cell " $text]
if {$start < 0} {
  error "no instance of $cell in $netlist_path"
}
incr start 2
set end [expr {$start + [string length $cell] - 1}]
set output [open $output_path w]
puts -nonewline $output [string replace $text $start $end $replacement]
close $output

set line [lindex [split [string range $text $start [string first "(" $text $start]] "\n"] 0]
puts "equiv_gate_changed: $line now $replacement"
