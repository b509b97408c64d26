# Clock timing of a layout at the slow and fast corners, shared by the clock
# check and the writer of its SRAM clock reference

# Corners, design and parasitics
# Parasitics are extracted when the stage has them, else estimated from
# placement. Sets ::parasitics to how they were read and, with an extraction,
# ::missing to the connected drivers that it left out.
proc read_clock_layout {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]

  if {$::env(CHECK_SPEF_SLOW) eq "" || $::env(CHECK_SPEF_FAST) eq ""} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
    return
  }
  read_spef -corner slow $::env(CHECK_SPEF_SLOW)
  read_spef -corner fast $::env(CHECK_SPEF_FAST)
  set ::parasitics "extracted ($::env(CHECK_SPEF_SLOW), $::env(CHECK_SPEF_FAST))"

  # Outputs left open (an adder's unused carry, for example) have no net
  # and no parasitics, and are not counted
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "unread parasitic annotation report: [string range $annotation 0 200]"
  }
  set ::missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unread line of the parasitic annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend ::missing $name
    }
  }
}

# Rising arrival at a pin, midway between early and late, so that the 5%
# derate drops out
proc rising_arrival {pin clock corner} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of [get_name $clock] at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Largest rising slew at a pin
proc rising_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) } $text -> least greatest]} {
    error "no rising slew at [get_full_name $pin]: $text"
  }
  return $greatest
}

# Each SRAM's clock pin: instance, then arrival and slew at SS and at FF,
# in ps, sorted by instance
proc sram_clock_timing {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set row [list [get_full_name $cell]]
    foreach corner {slow fast} {
      lappend row [rising_arrival $pin [lindex $clocks 0] $corner] [rising_slew $pin $corner]
    }
    lappend rows $row
  }
  return [lsort -index 0 $rows]
}
