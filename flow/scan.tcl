# ----------------------------------------------------------------------
# scan.tcl  Scan flop replacement ahead of the grid
# ----------------------------------------------------------------------
# scan_replace crashes once the grid is built, so it runs after the floorplan.
# Until the chains are stitched, each scan flop's enable is joined to the
# scan_en pad and its scan input to its own output, so that no pin floats.
set block [ord::get_db_block]
set flops_before 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_\d$} [[$inst getMaster] getName]]} { incr flops_before }
}
scan_replace

set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "The scan_en pad drives no net."
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_\d$} $name]} { incr plain_flops }
  if {![regexp {^sg13g2_sdfrbpq?_\d$} $name]} continue
  incr scan_flops
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} { $enable connect $scan_enable }
  set data [$inst findITerm SCD]
  set output [[$inst findITerm Q] getNet]
  if {[$data getNet] eq "NULL" && $output ne "NULL"} { $data connect $output }
}
utl::report "Scan replacement: $flops_before flops, $scan_flops scan flops, $plain_flops left"
if {$plain_flops} {
  utl::error FLW 920 "$plain_flops flops have no scan twin."
}
