# ----------------------------------------------------------------------
# bondpad_nets.tcl  Bond pads on the nets of their pad cells
# ----------------------------------------------------------------------
# Each signal bond pad (IO_BOND_<pad cell>) abuts its pad cell's pin in the layout,
# so its own pin belongs to that pin's net. Run 17's sign-off counted 65
# shorts where a signal net met the pin of a bond pad that the flow had taken
# off the net (flow/port_pins.tcl before this change). Sourced after
# flow/port_pins.tcl, and as the scripted stage that mends a finished
# database (ORX_IN, ORX_OUT).
proc orx_connect_bondpads {block} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} continue
    set name [$inst getName]
    if {![string match "IO_BOND_*" $name]} continue
    set cell [$block findInst [string range $name 8 end]]
    if {$cell eq "NULL"} {
      utl::error FLW 982 "Bond pad $name has no pad cell [string range $name 8 end]."
    }
    set bond_pin [$inst findITerm pad]
    if {$bond_pin eq "NULL"} {
      utl::error FLW 983 "Bond pad $name has no pin named pad."
    }
    # Supply pad cells have no signal pin named pad
    set cell_pin [$cell findITerm pad]
    if {$cell_pin eq "NULL"} continue
    set net [$cell_pin getNet]
    # Supply pads stay as the grid left them; only signal nets are joined
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bond_pin getNet] ne $net} {
      if {[$bond_pin getNet] ne "NULL"} { $bond_pin disconnect }
      $bond_pin connect $net
      incr joined
    }
  }
  utl::report "Bond pads: $joined joined to their pad cells' nets"
  return $joined
}

if {[info exists ::env(ORX_IN)]} {
  read_db $::env(ORX_IN)
  orx_connect_bondpads [ord::get_db_block]
  write_db $::env(ORX_OUT)
}
