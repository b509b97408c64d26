# Rows clear of the keep-out, and a tap in reach of every site

# Rows under the keep-out
# The rows are cut back to the keep-out's west edge, so that neither cells nor
# the rails that follow the rows enter it. The row just below it goes too,
# since its upper rail would lie half inside.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_bottom [$box yMin]
  set row_top [$box yMax]
  set keepout_left_dbu [expr {round($keepout_left * $dbu)}]
  set keepout_bottom_dbu [expr {round($keepout_bottom * $dbu)}]
  if {$row_top < $keepout_bottom_dbu || [$box xMax] <= $keepout_left_dbu} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set sites [expr {($keepout_left_dbu - $row_left) / $pitch}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $row_left $row_bottom $orient HORIZONTAL $sites $pitch
  }
}

# Rows that no M5 strap set crosses
# A row piece whose rails would reach no strap is dropped, such as the sliver
# between the north row and the keep-out.
set set_left_first [expr {fmod($channel_centre - $m5_set_width / 2.0 - $core_left, $strap_pitch) + $core_left}]
set dropped 0
foreach row [$block getRows] {
  lassign [list [expr {[[$row getBBox] xMin] / double($dbu)}] [expr {[[$row getBBox] xMax] / double($dbu)}]] left right
  set set_left [expr {$set_left_first + ceil(($left - $set_left_first) / $strap_pitch - 1e-6) * $strap_pitch}]
  if {$set_left + $m5_set_width > $right} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "taps: $dropped row pieces without a strap set dropped"

# Taps
# Each row piece is cut into equal parts no longer than TAP_DISTANCE, with a
# tap in the middle of each part, so no site is further than half that from
# a tap in its own row. Short rows in the macro channels get one tap this way,
# where a stock tap pass leaves them none.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set tap_step [expr {round($::env(TAP_DISTANCE) * $dbu)}]
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pitch [$row getSpacing]
  set length [expr {[$box xMax] - [$box xMin]}]
  set parts [expr {max(1, int(ceil($length / double($tap_step))))}]
  for {set part 0} {$part < $parts} {incr part} {
    set middle [expr {[$box xMin] + $length * (2 * $part + 1) / (2 * $parts)}]
    set x [expr {[$box xMin] + (($middle - $tap_width / 2 - [$box xMin]) / $pitch) * $pitch}]
    set tap [odb::dbInst_create $block $tap_master TAP_[incr tap_count]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
puts "taps: $tap_count taps in [llength [$block getRows]] rows"
