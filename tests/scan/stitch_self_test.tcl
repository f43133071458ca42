# ----------------------------------------------------------------------
# stitch_self_test.tcl  Scan stitching must catch a broken chain
# ----------------------------------------------------------------------
set root [file normalize [file dirname [info script]]/../..]
set design [expr {[info exists ::env(ORX_SCAN_ODB)] ? $::env(ORX_SCAN_ODB) :
  "$root/build/flow/results/ihp-sg13g2/orx_chip/base/3_2_place_iop.odb"}]
set ::env(RESULTS_DIR) $root/build/scan/stitch_self_test
file mkdir $::env(RESULTS_DIR)
read_db $design

# Stitched with two scan inputs swapped (swap) or with the synchronizers
# left where the path put them (split)
set case [expr {[info exists ::env(ORX_SCAN_CASE)] ? $::env(ORX_SCAN_CASE) : "swap"}]
array set expected {swap FLW-0955 split FLW-0961}
set ::env(ORX_SCAN_SELF_TEST) $case
proc stitch {} { source $::root/flow/scan_stitch.tcl }
if {![catch stitch message]} {
  puts "SCAN STITCH SELF-TEST FAIL: the $case case was not reported"
  exit 1
}
if {![string match *$expected($case)* $message]} {
  puts "SCAN STITCH SELF-TEST FAIL: stopped for another reason: $message"
  exit 1
}
puts "SCAN STITCH SELF-TEST PASS: $message"
