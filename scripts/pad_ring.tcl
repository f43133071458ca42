# ----------------------------------------------------------------------
# pad_ring.tcl  Pads of a database by side and order
# ----------------------------------------------------------------------
# Rows of {side order instance cell signal direction x y}, centres in um.
# North and south count from the west, east and west from the south, as
# flow/pads.tcl places them. Corner cells and fillers are left out.
proc orx_pad_rows {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set rows {north {} east {} south {} west {}}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} continue

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list north [expr {[$die yMax] / $dbu - $y}] east [expr {[$die xMax] / $dbu - $x}] \
                        south [expr {$y - [$die yMin] / $dbu}] west  [expr {$x - [$die xMin] / $dbu}]]
    set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]

    # Signal pads: the chip port on the pad pin
    # Supply pads: the net of the bond pad placed on them
    set signal none
    set direction none
    set pin [$inst findITerm pad]
    if {$pin ne "NULL"} {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        set signal [$net getName]
        set ports [$net getBTerms]
        if {[llength $ports] == 1} {
          set signal [[lindex $ports 0] getName]
          set direction [dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} [[lindex $ports 0] getIoType]]
        }
      }
    } else {
      set bond [$block findInst IO_BOND_[$inst getName]]
      if {$bond ne "NULL" && [$bond findITerm pad] ne "NULL" && [[$bond findITerm pad] getNet] ne "NULL"} {
        set net [[$bond findITerm pad] getNet]
        set signal [$net getName]
        if {[$net getSigType] in {POWER GROUND}} { set direction supply }
      }
    }

    set along [expr {$side in {north south} ? $x : $y}]
    dict lappend rows $side [list $along [$inst getName] [$master getName] $signal $direction $x $y]
  }

  set table {}
  foreach side {north east south west} {
    set order 0
    foreach row [lsort -real -index 0 [dict get $rows $side]] {
      lappend table [list $side [incr order] {*}[lrange $row 1 end]]
    }
  }
  return $table
}
