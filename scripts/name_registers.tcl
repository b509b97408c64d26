# Copy of a layout netlist in which each instance that a map names takes the
# name of the RTL register that it implements, for the equivalence proof.
# Arguments: netlist, map (lines "instance register"), output.

lassign $argv netlist_path map_path output_path

set input [open $netlist_path r]
set text [read $input]
close $input

set input [open $map_path r]
set lines [split [read $input] \n]
close $input

set renamed 0
foreach line $lines {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line instance register
  set pattern "(\\n\\s*\\w+\\s+)[regsub -all {\W} $instance {\\&}](\\s+\\()"
  if {[regsub -all $pattern $text "\\1\\\\[string map {\\ \\\\ & \\&} $register] \\2" text] != 1} {
    error "instance $instance is not in $netlist_path exactly once"
  }
  incr renamed
}
if {$renamed == 0} {
  error "no instance named in $map_path"
}

set output [open $output_path w]
puts -nonewline $output $text
close $output
puts "name_registers: $renamed instances renamed"
