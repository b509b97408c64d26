# Power grid on M1 to M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps
# The comb set up with the rows, with a pair in every channel. Over the
# macros the straps cross the SRAMs' M4 supply bars. Offsets give the first
# strap's centre line from the core's west edge.
set m5_offset [expr {fmod($channel_centre - ($m5_set_width - $m5_width) / 2.0 - $core_left, $strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $strap_pitch -offset $m5_offset

# M6 straps
add_pdn_stripe -grid core -layer M6 -width 0.416 -pitch 5.4 -offset 2.7

# M7 straps and feed points
# The chip feeds each rail on M7 at a 40 um pitch in x and y, VSS 10 um east
# of VDD. The pattern is centred on the die, so that both rails reach all four
# edges alike: the pair centres fall on the die's centre lines or 20 um off
# them, whichever leaves the outermost feed points nearer the edges. Straps
# alternate every 10 um, VDD and VSS, so each feed point lands on the centre
# line of a strap of its net. Points in the keep-out have no strap.
proc feed_origin {centre length pitch} {
  set best {}
  foreach shift [list 0.0 [expr {$pitch / 2.0}]] {
    set first [expr {fmod($centre + $shift, $pitch)}]
    set last [expr {$first + $pitch * floor(($length - $first) / $pitch)}]
    set gap [expr {max($first, $length - $last)}]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $first $gap]
    }
  }
  return [lindex $best 0]
}

set feed_pitch 40.0
set feed_pair_x [feed_origin [expr {$die_width / 2.0}] $die_width $feed_pitch]
set feed_y [feed_origin [expr {$die_height / 2.0}] $die_height $feed_pitch]
set vdd_feed_x [expr {$feed_pair_x - 5.0}]
set vss_feed_x [expr {$feed_pair_x + 5.0}]
puts [format "grid: VDD fed at (%.3f + 40i, %.3f + 40j) um, VSS at (%.3f + 40i, %.3f + 40j) um" \
  $vdd_feed_x $feed_y $vss_feed_x $feed_y]

set m7_width 0.544
set m7_pitch 20.0
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch \
  -offset [expr {fmod($vdd_feed_x - $core_left, $m7_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at 80 nm pitch leave 48 nm between cuts. The tool's default of 34 nm
# breaks the deck's 45 nm V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
