# Standalone constraints of one mode, written from the committed ones

# Timing session on the views
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
# The LEFs tell the SRAMs from registers. Without them the helper counts the
# SRAM clock pins among the registers, and its mean arrival and reference
# register then differ from sign-off's, which leaves the SRAMs out (a 4.3 ps
# gap in a hold budget on one layout).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)

# Parasitics and constraints
# The helper that the constraints source picks its reference register from
# the extracted clock trees. A load set after the parasitics is timed wrongly
# until they are read again, so they are read before and after.
proc read_view_parasitics {} {
  read_spef -corner slow $::env(VIEWS_SPEF_SLOW)
  read_spef -corner fast $::env(VIEWS_SPEF_FAST)
}
read_view_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
read_view_parasitics

# Reference pins
# Pin names keep their brackets, so they are escaped for get_pins.
proc pin_query {pin} {
  global queried
  set text "\[get_pins {[string map {[ \\[ ] \\]} [get_full_name $pin]]}\]"
  dict set queried $text 1
  return $text
}

set references {}
proc resolve_reference {clock} {
  global references
  if {![dict exists $references $clock]} {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
      error "standalone_sdc: $clock has no reference register; is the clock tree built?"
    }
    dict set references $clock [list -clock $clock -reference_pin [pin_query [lindex $words 3]]]
  }
  return [dict get $references $clock]
}

# Replay interpreter
# The constraints run again in an interpreter of their own, in which every
# constraint command writes itself out with its arguments evaluated, and
# every object query stands for itself.
set replay [interp create]
set constraint_dir [file normalize [file dirname $::env(SDC_MODE)]]
set helper [file normalize [file join $::env(SIGNOFF_SDC_DIR) sdc.tcl]]
set commands {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
  set_load set_input_delay set_output_delay set_max_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_max_transition set_max_fanout set_max_capacitance}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs
  all_registers}

set queried {}
proc query {name args} {
  global queried
  set text "\[[list $name {*}$args]\]"
  dict set queried $text 1
  return $text
}

proc word {value} {
  global queried
  if {[dict exists $queried $value]} {
    return $value
  }
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    return [regsub {\.?0+$} [format %.4f $value] {}]
  }
  return [list $value]
}

# Comments come with the command that they stand above. A comment block
# followed by a constraint that did not run in this mode, or by a source
# line, is left out. Blank lines stay where the constraints have them.
set lines {}
set written {}
set output {}
proc source_lines {file} {
  global lines written
  if {![dict exists $lines $file]} {
    set channel [open $file r]
    set text [split [read $channel] \n]
    close $channel
    dict set lines $file $text
    set start 0
    while {[string match #* [lindex $text $start]]} {
      incr start
    }
    dict set written $file $start
  }
  return [dict get $lines $file]
}

proc comments_before {file line} {
  global commands written
  set text [source_lines $file]
  set kept {}
  set block {}
  for {set index [dict get $written $file]} {$index < $line - 1} {incr index} {
    set current [string trim [lindex $text $index]]
    if {[string match #* $current]} {
      if {[llength $block] == 0 && [string trim [lindex $text $index-1]] eq ""} {
        lappend block ""
      }
      lappend block $current
      continue
    }
    if {[llength $block] > 0 && $current ne ""} {
      set first [lindex [split $current] 0]
      if {$first ni $commands && $first ne "source" && ![string match "\}*" $current]} {
        lappend kept {*}$block
      }
    }
    set block {}
  }
  lappend kept {*}$block
  dict set written $file $line
  return $kept
}

proc emit {file line name args} {
  global output
  if {$file ne ""} {
    lappend output {*}[comments_before $file $line]
  }
  lappend output [join [concat [list $name] [lmap value $args {word $value}]]]
}

set clocks_propagated 0
proc reference {file line clock} {
  global clocks_propagated output
  if {!$clocks_propagated} {
    lappend output {*}[comments_before $file $line] "" \
      "# The clock trees are built, so clocks are propagated" \
      "set_propagated_clock \[all_clocks\]"
    set clocks_propagated 1
  }
  return [resolve_reference $clock]
}

proc source_file {path} {
  global constraint_dir helper replay
  set path [file normalize $path]
  if {$path eq $helper} {
    return
  }
  if {[file dirname $path] ne $constraint_dir} {
    error "standalone_sdc: $path lies outside the constraints and cannot be carried"
  }
  $replay eval [list ::real_source $path]
}

$replay alias emit emit
$replay alias query query
$replay alias reference reference
$replay alias source_file source_file
$replay eval {rename source ::real_source}
$replay alias source source_file
foreach name $commands {
  $replay eval [list proc $name {args} "
    set caller \[info frame -1\]
    set file {}
    set line 0
    if {\[dict get \$caller type\] eq {source}} {
      set file \[dict get \$caller file\]
      set line \[dict get \$caller line\]
    }
    emit \$file \$line $name {*}\$args
  "]
}
foreach name $queries {
  $replay eval [list proc $name {args} "query $name {*}\$args"]
}
$replay eval {
  proc at_mean_arrival {clock} {
    set caller [info frame -1]
    reference [dict get $caller file] [dict get $caller line] $clock
  }
  proc unknown {name args} {
    error "standalone_sdc: the constraints call $name, which the generator cannot carry"
  }
}

$replay eval [list ::real_source [file normalize $::env(SDC_MODE)]]

# Output
set sdc_out $::env(STANDALONE_SDC)
set channel [open $sdc_out w]
puts $channel "# Generated by scripts/write_standalone_sdc.tcl from $::env(SDC_MODE) on the views' netlist and SPEF; do not edit"
puts $channel "# Times in ps, capacitance in fF. Port budgets count from the clock arrival at the named"
puts $channel "# register clock pin, the one nearest its clock's mean arrival at the slow and fast corners."
foreach clock [dict keys $references] {
  puts $channel [format "# %s mean arrival: %.1f ps slow, %.1f ps fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
puts $channel [join $output \n]
close $channel
puts "standalone_sdc: $sdc_out, [llength [lsearch -all -regexp $output {^[a-z]}]] commands"
