# SLVT share of the standard cells in a DEF or Verilog netlist.
# Arguments: file, limit in percent, macro names.

lassign $argv path limit macros

proc read_masters_def {text} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text $start]
  if {$start < 0 || $end < 0} {
    error "no COMPONENTS section"
  }
  set header_end [string first ";" $text $start]
  if {![regexp {^\s*COMPONENTS\s+(\d+)\s*$} [string range $text $start $header_end-1] -> declared]} {
    error "unparsed COMPONENTS header"
  }
  set section [string range $text $header_end+1 $end]
  set masters {}
  foreach statement [split $section ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
      error "unparsed component: [string range $statement 0 80]"
    }
    lappend masters $master
  }
  if {[llength $masters] != $declared} {
    error "COMPONENTS declares $declared, [llength $masters] read"
  }
  return $masters
}

proc read_masters_verilog {text} {
  set masters {}
  set keywords {module endmodule input output inout wire assign reg supply0 supply1}
  foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master ni $keywords} {
      lappend masters $master
    }
  }
  return $masters
}

set input [open $path r]
set text [read $input]
close $input
if {[string match *.def $path]} {
  set masters [read_masters_def $text]
} else {
  set masters [read_masters_verilog $text]
}

# Count by flavour; taps, fill and decaps have no logic and are left out
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set macro_count 0
set unknown {}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {$master in $macros} {
    incr macro_count
  } else {
    lappend unknown $master
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "$path: $cells standard cells, $macro_count macros, $physical taps, fill and decaps left out"
dict for {flavour count} $counts {
  if {$cells > 0} {
    puts [format "  %-4s %7d  %5.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
}

set status 0
if {[llength $unknown] > 0} {
  puts "FAIL [llength $unknown] cells of unknown masters, such as [lindex $unknown 0]"
  set status 1
}
if {$cells == 0} {
  puts "FAIL no standard cells read"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.2f%% is above %s%%" $share $limit]
  set status 1
} else {
  puts [format "PASS SLVT share %.2f%%, limit %s%%" $share $limit]
}
exit $status
