# Copy of an RTL file with the reset taken off one register: its assignment in
# the first `if (rst)` branch is deleted. Arguments: source, register, output.

lassign $argv source_path register output_path

set input [open $source_path r]
set lines [split [read $input] "\n"]
close $input

set in_reset 0
set removed -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*if \(rst\) begin} $line]} {
    set in_reset 1
  } elseif {[regexp {^\s*end else} $line]} {
    set in_reset 0
  } elseif {$in_reset && [regexp "^\\s*$register\\s*<=" $line]} {
    set removed $index
    break
  }
}
if {$removed < 0} {
  error "no reset assignment of $register in $source_path"
}

set output [open $output_path w]
puts -nonewline $output [join [lreplace $lines $removed $removed] "\n"]
close $output
puts "reset_removed: $register loses its reset at $source_path:[expr {$removed + 1}]"
