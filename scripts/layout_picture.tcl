# Small picture of a layout DEF, for the README and run records

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and the keep-out, without the supply grid
set options {}
foreach option {
  {Nets/Power false} {Nets/Ground false}
  {Misc/Instances/names false}
  {{Misc/Scale bar} true}
  {Blockages/Placement true}
} {
  lappend options -display_option $option
}
# A routed layout shows its clock nets alone, since the signal wires would
# cover every cell
if {[info exists ::env(LAYOUT_NETS)] && $::env(LAYOUT_NETS) eq "clock"} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock true}
}
# Spare cells
# The picture cannot highlight cells without a window. With LAYOUT_SPARES
# set to 1, this session's copy of the layout keeps only its macros and its
# spare cells, so that the clusters stand out.
if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES)} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
    }
  }
  puts "picture: standard cells other than the $kept spare cells left out"
}
# A metal fix
# LAYOUT_FIX names the fix's lists of used spares and of touched nets. This
# session's copy then keeps the macros, the used spares alone and the wires of
# the touched nets alone, so that the fix stands out.
if {[info exists ::env(LAYOUT_FIX)] && $::env(LAYOUT_FIX) ne ""} {
  lassign $::env(LAYOUT_FIX) used_file nets_file
  set file [open $used_file]
  set used [lmap line [split [read $file] \n] {lindex $line 1}]
  close $file
  set file [open $nets_file]
  set touched [split [string trim [read $file]] \n]
  close $file
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getName] in $used} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
    }
  }
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getName] in $touched} {
      incr wired
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
  puts "picture: the fix's $kept used spares and the wires of its $wired touched nets"
}
# LAYOUT_AREA, in um, draws a window of the layout
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  lappend options -area $::env(LAYOUT_AREA)
}
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
puts "picture: $::env(LAYOUT_PNG)"
