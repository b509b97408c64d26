# Writes a bad copy of a placed DEF for the floorplan check's own test

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {lane way bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "g_rep\\\\?\\\[$lane\\\\?\\\]\[./\]u_way$way\[./\]u_bank$bank\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "case: no macro for lane $lane way $way bank $bank"
}

# Moves a pin's shape so that its centre lies at x, y in um, same layer and size
proc move_pin {name x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  set centre_x [expr {round($x * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
    [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]
}

proc pin_centre {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc move_macro {inst dx dy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}

# Westmost macro of a tier, north or south of the core's middle
proc west_macro {tier} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set best ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set north [expr {[[$inst getBBox] yMin] > $middle}]
    if {$north != ($tier eq "north")} {
      continue
    }
    if {$best eq "" || [[$inst getBBox] xMin] < [[$best getBBox] xMin]} {
      set best $inst
    }
  }
  return $best
}

source $::env(CASE_SCRIPT)
write_def $::env(CASE_DEF)
