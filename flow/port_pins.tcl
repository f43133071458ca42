# ----------------------------------------------------------------------
# port_pins.tcl  Signal ports on the pad cells' Metal5 pins
# ----------------------------------------------------------------------
# place_io_terminals puts each port on TopMetal2, over the bond pad and the
# pad cell's pin, and signals must stay on Metal5 and below, ports included
# (run 13). Each signal port gets one pin on the Metal5 shape of its pad
# cell's pin; the bond pad stays on the signal net (flow/bondpad_nets.tcl),
# since it joins the pad cell's pin by abutment in the layout.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  set net [$bterm getNet]
  set pad_pin NULL
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq "NULL"} {
    utl::error FLW 980 "Port [$bterm getName] reaches no pad cell pin."
  }
  # The pad pin is one rectangle on every layer from Metal2 up
  set has_metal5 0
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $metal5} { set has_metal5 1 }
    }
  }
  if {!$has_metal5} {
    utl::error FLW 981 "The pad pin of port [$bterm getName] has no Metal5 shape."
  }
  set box [$pad_pin getBBox]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
  incr moved
}
utl::report "Port pins: $moved signal ports on their pad cells' Metal5 pins"
source $::env(ORX_ROOT)/flow/bondpad_nets.tcl
orx_connect_bondpads $block
