# A spare flop spliced into a chain between two of its flops
set expected_failure spares/scan
set spare [$block findInst spare_engine_g00_flop0]
set next ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm QN] getNet]
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      set next $iterm
      break
    }
  }
  if {$next ne ""} {
    break
  }
}
$next disconnect
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $out
set link [odb::dbNet_create $block case_spare_link]
[$spare findITerm QN] connect $link
$next connect $link
