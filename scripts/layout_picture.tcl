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
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
puts "picture: $::env(LAYOUT_PNG)"
