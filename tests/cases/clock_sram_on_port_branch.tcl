# Copy of a layout in which the clock gate of one SRAM hangs on its write
# gate's net again, a net that also leads to port registers. The make
# settings name the SRAM: the five-lane block's split way's bank 0.

set sram_name [string map {[ {\[} ] {\]}} $::env(CASE_SRAM)]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
  error "no SRAM $sram_name"
}
set gate [driver_of [[$sram findITerm clk] getNet]]
set input [$gate findITerm CLK]

# Up past the buffers that drive nothing but the next one
set net [$input getNet]
while {[llength [$net getITerms]] == 2 && [set driver [driver_of $net]] ne ""} {
  set net [[$driver findITerm A] getNet]
}

$input disconnect
$input connect $net
write_def $::env(CASE_DEF)
puts "clock_sram_on_port_branch: [$gate getName] of $sram_name on [$net getName]"
