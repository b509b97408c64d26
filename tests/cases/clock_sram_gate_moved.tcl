# Copy of a routed layout in which one SRAM's clock gate stands 60 um from
# the SRAM's clock pin, routed again and extracted as the ECO does. The make
# settings name the SRAM.

source [file join [pwd] flow setup.tcl]

set sram_name [string map {[ {\[} ] {\]}} $::env(CASE_SRAM)]
set distance 60.0

read_db $::env(CASE_ODB)
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
  error "no SRAM $sram_name"
}
set clock_net [[$sram findITerm clk] getNet]
set gate ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "no clock gate drives $sram_name"
}

# To the first place 60 um off (along x and y together) that lies inside
# the core and clear of the SRAMs
lassign [$gate getLocation] x y
set core [$block getCoreArea]
set step [expr {round($distance * $dbu)}]
set width [[$gate getMaster] getWidth]
set height [[$gate getMaster] getHeight]
set target ""
set offsets {}
foreach share {0 0.25 0.5 0.75 1} {
  set along [expr {round($step * $share)}]
  foreach dx [list $along -$along] dy [list [expr {$step - $along}] [expr {$along - $step}]] {
    lappend offsets [list $dx $dy] [list $dx [expr {-$dy}]]
  }
}
foreach offset $offsets {
  lassign $offset dx dy
  set new_x [expr {$x + $dx}]
  set new_y [expr {$y + $dy}]
  if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
    continue
  }
  set clear 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$new_x + $width > [$box xMin] && $new_x < [$box xMax] && $new_y + $height > [$box yMin] && $new_y < [$box yMax]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set target [list $new_x $new_y]
    break
  }
}
if {$target eq ""} {
  error "no free place 60 um from [$gate getName]"
}

remove_fillers
global_route -start_incremental
$gate setLocation {*}$target
detailed_placement
check_placement -verbose

# Wires of the gate's nets go, and the router lays them again
set touched {}
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend touched [$net getName]
  }
}
global_route -end_incremental
detailed_route -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CASE_SPEF)
write_def $::env(CASE_DEF)
lassign [$gate getLocation] moved_x moved_y
puts [format "clock_sram_gate_moved: [$gate getName] of $sram_name %.1f um from where it stood, nets %s routed again" \
  [expr {double(abs($moved_x - $x) + abs($moved_y - $y)) / $dbu}] [join $touched {, }]]
