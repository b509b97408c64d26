# Copy of a layout with a chain of buffers in front of one register's clock
# pin, which makes that register late by more than a core period

# The register's name comes from the make settings (frame_cycle[0] of the
# core), escaped as the DEF writes it
set victim_name [string map {[ {\[} ] {\]}} $::env(CASE_REGISTER)]
set buffer_count 48

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set victim [$block findInst $victim_name]
if {$victim eq "NULL"} {
  error "no register $victim_name"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
lassign [$victim getLocation] x y

$clock_pin disconnect
for {set index 0} {$index < $buffer_count} {incr index} {
  set buffer [odb::dbInst_create $block $master clock_case_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_case_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

write_def $::env(CASE_DEF)
puts "clock_late_register: $buffer_count buffers before [$victim getName]/CLK"
