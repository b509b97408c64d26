# Copy of a netlist without some output ports and without cells that have no
# logic (taps, fill, decaps). The ports' nets stay as wires.
# Arguments: netlist, output, port names.

lassign $argv netlist_path output_path ports

set input [open $netlist_path r]
set text [read $input]
close $input

# Header and declarations
set header_end [string first ");" $text]
if {$header_end < 0} {
  error "no module header in $netlist_path"
}
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
foreach port $ports {
  set count [regsub -all "\\s*,\\s*$port\\M" $header "" header]
  incr count [regsub -all "\\(\\s*$port\\s*,\\s*" $header "(" header]
  if {$count != 1} {
    error "port $port is not in the header of $netlist_path"
  }
  if {[regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body] != 1} {
    error "no output declaration of $port in $netlist_path"
  }
}

# Instances of taps, fill and decaps, which have no pins in a logical netlist
set removed [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n} $body "" body]

set output [open $output_path w]
puts -nonewline $output "$header$body"
close $output
puts "strip_netlist: removed ports $ports and $removed cells without logic"
