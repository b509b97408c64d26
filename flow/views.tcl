# Hand-off views of the routed block, one session for each corner
#
# A session with both corners loaded would give the fast Liberty the slow
# clock-to-output, which hides hold at the chip, so the Makefile runs this
# script once per corner. Each session writes the Liberty named by
# VIEW_LIBERTY, and the one with VIEW_ABSTRACT set also writes the abstract
# and the netlist.

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
read_libraries $corner

# Constraints without the input driving cell
# Liberty arcs would otherwise count the driving cell of the clock port into
# every arc, so the views are timed from a run-time copy of the constraints
# that lacks the set_driving_cell line.
set views $::env(VIEWS_DIR)
set sdc_copy [file join $::env(VIEWS_WORK_DIR) sdc]
file mkdir $sdc_copy
set removed 0
foreach sdc [glob [file join [file dirname $::env(SDC_FUNC)] *.sdc]] {
  set channel [open $sdc r]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr removed [expr {[llength $lines] - [llength $kept]}]
  set channel [open [file join $sdc_copy [file tail $sdc]] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
if {$removed == 0} {
  error "views: no set_driving_cell line found in the constraints"
}

set ::clock_tree_built 1
read_db [result_path $::env(FINAL_STAGE).odb]
read_sdc [file join $sdc_copy [file tail $::env(SDC_FUNC)]]
set_propagated_clock [all_clocks]

# Parasitics of the views, extracted by sign-off's recipe
read_spef [file join $views $::env(DESIGN_NAME)_$corner.spef]

# Liberty
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIBERTY)
report_worst_slack -max
report_worst_slack -min

# The abstract blocks every layer that the block uses over the whole die,
# which would also close the north-east keep-out that the chip fills. Each
# die-wide obstruction becomes two rectangles around the keep-out.
proc cut_keepout_from_abstract {lef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keepout ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq ""} {
    error "views: no keep-out blockage in the layout"
  }
  foreach name {die_left die_bottom die_right die_top} value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    set $name [expr {$value / double($dbu)}]
  }
  set keep_left [expr {[$keepout xMin] / double($dbu)}]
  set keep_bottom [expr {[$keepout yMin] / double($dbu)}]
  set channel [open $lef r]
  set lines [split [read $channel] \n]
  close $channel
  set cut 0
  set result {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x0 y0 x1 y1]
        && abs($x0 - $die_left) < 1e-3 && abs($y0 - $die_bottom) < 1e-3
        && abs($x1 - $die_right) < 1e-3 && abs($y1 - $die_top) < 1e-3} {
      lappend result [format "     RECT %g %g %g %g ;" $die_left $die_bottom $keep_left $die_top]
      lappend result [format "     RECT %g %g %g %g ;" $keep_left $die_bottom $die_right $keep_bottom]
      incr cut
      continue
    }
    lappend result $line
  }
  if {$cut == 0} {
    error "views: no die-wide obstruction in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts "views: keep-out cut from $cut obstructions of the abstract"
}

# Abstract and netlist
if {[info exists ::env(VIEW_ABSTRACT)]} {
  set lef [file join $views $::env(DESIGN_NAME).lef]
  write_abstract_lef -bloat_occupied_layers $lef
  cut_keepout_from_abstract $lef
  write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) [file join $views $::env(DESIGN_NAME).v]
}
