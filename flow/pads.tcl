# ----------------------------------------------------------------------
# pads.tcl  Pad ring by side, fillers and bond pads
# ----------------------------------------------------------------------
# Names are pad instances without the pad_ prefix, listed left to right on
# north and south and bottom to top on east and west. A supply pad always has
# a signal pad or a filler of at least 1 um beside it.
set ::orx_pads(north) {
  iovss_n0 rst_smp_n vdd_n0 rst_ring_n iovdd_n0 vss_n0 core_clk
  vdd_n1 rst_core_n iovss_n1 bist_done vss_n1 bist_fail iovdd_n1
}
set ::orx_pads(east) {
  out_data_0 out_data_1 vss_e0 out_data_2 out_data_3 vdd_e0 out_data_4 out_data_5
  iovss_e0 out_data_6 out_data_7 out_valid out_clk out_start out_data_8 out_data_9
  iovdd_e0 out_data_10 out_data_11 vdd_e1 out_data_12 out_data_13 vss_e1
  out_data_14 out_data_15
}
set ::orx_pads(south) {
  scan_in_0 scan_in_1 scan_in_2 scan_in_3 iovdd_s0 scan_in_4 scan_in_5 vss_s0
  scan_in_6 scan_in_7 scan_en test_mode ring_clk ring_in vdd_s0 ring_update
  ring_out scan_out_0 scan_out_1 iovss_s0 scan_out_2 scan_out_3
}
set ::orx_pads(west) {
  smp_data_0 smp_data_1 smp_data_2 smp_data_3 smp_data_4 smp_data_5 smp_clk
  smp_valid vdd_w0 smp_sop smp_q smp_elem_0 smp_elem_1 smp_data_6 smp_data_7
  smp_data_8 vss_w0 smp_data_9 smp_data_10 smp_data_11 smp_data_12 smp_data_13
  smp_data_14 smp_data_15
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [expr {[[$block getDieArea] xMax] / double($dbu)}]
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set pad_depth [expr {$io_offset + $::env(IO_LENGTH)}]

# Supplies of the pads
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows
make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Pads, spread evenly with whole-micron gaps
foreach side {north east south west} {
  set names $::orx_pads($side)
  set count [llength $names]
  set width [expr {double($::env(IO_WIDTH))}]
  set free [expr {$die - 2 * $pad_depth - $count * $width}]
  if {$free < $count + 1} {
    utl::error FLW 901 "The $side side has $free um for the fillers of $count pads."
  }
  set row IO_[string toupper $side]
  for {set index 0} {$index < $count} {incr index} {
    set gap [expr {round($free * ($index + 1) / ($count + 1))}]
    set location [expr {$pad_depth + $gap + $index * $width}]
    set pad pad_[lindex $names $index]
    if {[$block findInst $pad] eq "NULL"} {
      utl::error FLW 902 "Pad $pad of the $side side is not in the netlist."
    }
    place_pad -row $row -location $location $pad
  }
}

# Every pad of the netlist is placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    utl::error FLW 903 "Pad [$inst getName] has no side."
  }
}

place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$fillers
}
connect_by_abutment

set bond_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) pad_* -offset "5.0 $bond_y"
place_io_terminals */pad
remove_io_rows
