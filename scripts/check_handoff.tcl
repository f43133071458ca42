# ----------------------------------------------------------------------
# check_handoff.tcl  Reads one hand-off view back against the database
# ----------------------------------------------------------------------
set view     $::env(ORX_VIEW)
set file     $::env(ORX_FILE)
set odb      $::env(ORX_ODB)
set netlist  [expr {[info exists ::env(ORX_NETLIST)] ? $::env(ORX_NETLIST) : ""}]
set corner   [expr {[info exists ::env(ORX_CORNER)] ? $::env(ORX_CORNER) : ""}]
set mode     [expr {[info exists ::env(ORX_MODE)] ? $::env(ORX_MODE) : ""}]
set root     [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  puts "FAIL check_handoff $::view [file tail $::file]: $message"
  exit 1
}

proc pass {message} {
  puts "PASS check_handoff $::view [file tail $::file]: $message"
  exit 0
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Every view but the abstract is read against a netlist linked to the
# kit's cells. The netlists themselves are linked to the cells' LEF alone,
# since the Liberty views of the standard cells and the SRAM have no supply
# pins and linking drops every connection to a pin that they lack.
proc load_netlist {verilog with_liberty} {
  foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io RM_IHPSG13_1P_512x64_c2_bm_bist bondpad_70x70} {
    read_lef $::platform/lef/$lef.lef
  }
  if {$with_liberty} {
    read_liberty $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $::platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty $::platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  } else {
    suppress_message ORD 2011
  }
  if {[catch {read_verilog $verilog; link_design orx_chip} error]} {
    fail "netlist $verilog not linked: $error"
  }
  return [ord::get_db_block]
}

proc is_supply {sig_type} {
  return [expr {$sig_type in {POWER GROUND}}]
}

proc bterm_set {block with_supply} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {!$with_supply && [is_supply [$bterm getSigType]]} continue
    dict set ports [$bterm getName] [$bterm getIoType]
  }
  return $ports
}

proc compare_sets {what expected found} {
  set missing {}
  set extra {}
  foreach name [dict keys $expected] {
    if {![dict exists $found $name]} { lappend missing $name }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} { lappend extra $name }
  }
  set differences {}
  if {$missing ne ""} { lappend differences "missing [lrange $missing 0 9]" }
  if {$extra ne ""} { lappend differences "extra [lrange $extra 0 9]" }
  if {$differences ne ""} { fail "$what differ: [join $differences {, }]" }
}

# Instances by cell type (with or without the supply-only cells) and
# connected supply pins
proc cell_count {block with_supply} {
  set supply_only {}
  set masters {}
  set connections 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $supply_only $name]} {
      set only 1
      foreach mterm [$master getMTerms] {
        if {![is_supply [$mterm getSigType]]} { set only 0 }
      }
      dict set supply_only $name $only
    }
    if {$with_supply || ![dict get $supply_only $name]} { dict incr masters $name }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [is_supply [$iterm getSigType]]} { incr connections }
    }
  }
  return [list $masters $connections]
}

foreach path [list $file $odb {*}[expr {$netlist eq "" ? "" : [list $netlist]}]] {
  if {![file exists $path]} { fail "no file $path" }
}

# ----------------------------------------------------------------------
# Database for reference
# ----------------------------------------------------------------------
set reference [odb::dbDatabase_create]
odb::read_db $reference $odb
set golden [[$reference getChip] getBlock]
set top    [$golden getName]

# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------
proc check_lef {} {
  global file platform golden top
  set fresh [odb::dbDatabase_create]
  odb::read_lef $fresh $platform/lef/sg13g2_tech.lef
  odb::read_lef $fresh $file
  set masters {}
  foreach lib [$fresh getLibs] { lappend masters {*}[$lib getMasters] }
  if {[llength $masters] != 1} { fail "[llength $masters] macros, not one" }
  set macro [lindex $masters 0]
  if {[$macro getName] ne $top} { fail "macro [$macro getName], not $top" }

  set scale [expr {double([$fresh getDbuPerMicron]) / [$golden getDefUnits]}]
  set die [$golden getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} { fail "the die does not start at the origin" }
  set width  [expr {[$macro getWidth] / double([$fresh getDbuPerMicron])}]
  set height [expr {[$macro getHeight] / double([$fresh getDbuPerMicron])}]
  set die_width  [expr {[$die dx] / double([$golden getDefUnits])}]
  set die_height [expr {[$die dy] / double([$golden getDefUnits])}]
  if {$width != $die_width || $height != $die_height} {
    fail "size $width x $height um, die $die_width x $die_height um"
  }

  set pins {}
  foreach mterm [$macro getMTerms] { dict set pins [$mterm getName] $mterm }
  compare_sets "pins and chip ports" [bterm_set $golden 1] $pins
  foreach bterm [$golden getBTerms] {
    set mterm [dict get $pins [$bterm getName]]
    if {[is_supply [$bterm getSigType]] != [is_supply [$mterm getSigType]]} {
      fail "pin [$bterm getName] is [$mterm getSigType], port is [$bterm getSigType]"
    }
    if {![is_supply [$bterm getSigType]] && [$mterm getIoType] ne [$bterm getIoType]} {
      fail "pin [$bterm getName] is [$mterm getIoType], port is [$bterm getIoType]"
    }
    if {[llength [$mterm getMPins]] == 0} { fail "pin [$bterm getName] has no shape" }
    set port_box [$bterm getBBox]
    set pin_box  [$mterm getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$pin_box $side] != round([$port_box $side] * $scale)} {
        fail "pin [$bterm getName] at [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax],\
          port at [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]"
      }
    }
  }
  pass "macro $top, $width x $height um, [dict size $pins] pins as the database's ports, with their shapes"
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
proc check_netlist {} {
  global file golden top
  set with_supply [string match *_pg.v $file]
  set block [load_netlist $file 0]
  if {[$block getName] ne $top} { fail "top module [$block getName], not $top" }

  set ports {}
  foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [$bterm getIoType] }
  set expected [bterm_set $golden $with_supply]
  compare_sets "ports and chip ports" $expected $ports
  dict for {name direction} $expected {
    set golden_bterm [$golden findBTerm $name]
    if {![is_supply [$golden_bterm getSigType]] && [dict get $ports $name] ne $direction} {
      fail "port $name is [dict get $ports $name], not $direction"
    }
  }

  lassign [cell_count $golden $with_supply] expected wanted
  lassign [cell_count $block 1] masters connections
  dict for {name count} $expected {
    set found [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
    if {$found != $count} { fail "$found instances of $name, the database has $count" }
  }
  compare_sets "cell types" $expected $masters

  if {!$with_supply} { set wanted 0 }
  if {$connections != $wanted} {
    fail "$connections supply pins connected, $wanted expected"
  }
  set instances [llength [$block getInsts]]
  pass "linked, [dict size $ports] ports, $instances instances of [dict size $masters] cell types,\
    $connections supply pins connected, as in the database"
}

# ----------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------
proc check_liberty {} {
  global file netlist corner golden top
  set block [load_netlist $netlist 1]
  set text [read_text $file]

  # Simple attributes end in a semicolon for every reader, not only OpenSTA.
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[A-Za-z_]+\s*:} $line] && ![regexp {;\s*$} $line]} {
      fail "attribute without semicolon: [string trim $line]"
    }
  }

  if {![regexp {^(slow|typ|fast)_(\d)p(\d+)V_(m?)(\d+)C$} $corner -> - volts_int volts_frac minus degrees]} {
    fail "corner name $corner not understood"
  }
  set volts   [expr {double("$volts_int.$volts_frac")}]
  set celsius [expr {($minus eq "m" ? -1 : 1) * $degrees}]
  if {![regexp -line {^\s*nom_voltage\s*:\s*([-0-9.]+)\s*;} $text -> nom_voltage] ||
      ![regexp -line {^\s*nom_temperature\s*:\s*([-0-9.]+)\s*;} $text -> nom_temperature]} {
    fail "no nominal voltage or temperature"
  }
  if {abs($nom_voltage - $volts) > 1e-6 || abs($nom_temperature - $celsius) > 1e-6} {
    fail "nominal $nom_voltage V, $nom_temperature C, not the corner's $volts V, $celsius C"
  }

  read_liberty $file
  set library orx_chip_$corner
  set cells [get_lib_cells -quiet $library/*]
  if {[llength $cells] != 1} { fail "[llength $cells] cells in library $library, not one" }
  set cell [lindex $cells 0]
  if {[get_name $cell] ne $top} { fail "cell [get_name $cell], not $top" }

  set pins {}
  set pg_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set pg_pins [get_name $port] 1
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [string toupper [get_property $member direction]]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [string toupper [get_property $port direction]]
    }
  }
  $iterator finish

  set ports {}
  foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [$bterm getIoType] }
  compare_sets "pins and netlist ports" $ports $pins
  dict for {name direction} $ports {
    if {[dict get $pins $name] ne $direction} {
      fail "pin $name is [dict get $pins $name], port is $direction"
    }
  }
  set supplies {}
  foreach bterm [$golden getBTerms] {
    if {[is_supply [$bterm getSigType]]} { dict set supplies [$bterm getName] 1 }
  }
  compare_sets "supply pins and chip supply ports" $supplies $pg_pins

  # Every clock net of the database that reaches a port has arcs. An input
  # clock relates checks or outputs to itself, and an output clock is
  # reached from an input clock's edge.
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [get_name [$arc_set to]]
    if {$from eq "NULL" || [get_name $from] eq $to} continue
    lappend arcs [list [get_name $from] $to]
  }
  set clocks {}
  set input_clocks {}
  foreach bterm [$golden getBTerms] {
    if {[[$bterm getNet] getSigType] ne "CLOCK"} continue
    lappend clocks $bterm
    if {[$bterm getIoType] eq "INPUT"} { lappend input_clocks [$bterm getName] }
  }
  if {$input_clocks eq ""} { fail "the database marks no input as a clock" }
  set summary {}
  foreach bterm $clocks {
    set name [$bterm getName]
    set count 0
    foreach arc $arcs {
      lassign $arc from to
      if {[$bterm getIoType] eq "INPUT" && $from eq $name} { incr count }
      if {[$bterm getIoType] eq "OUTPUT" && $to eq $name && $from in $input_clocks} { incr count }
    }
    if {$count == 0} { fail "no arc for clock $name" }
    lappend summary "$name $count"
  }
  pass "library $library, cell $top, [dict size $pins] pins as the netlist's ports,\
    [dict size $pg_pins] supply pins as the chip's, $nom_voltage V $nom_temperature C,\
    arcs by clock: [join $summary {, }]"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
proc check_spef {} {
  global file netlist corner top
  set block [load_netlist $netlist 1]

  # Capacitance unit of each corner, as sign-off derives max and min RC
  set units {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
  if {![dict exists $units $corner]} { fail "corner $corner has no capacitance unit" }
  set channel [open $file]
  set header ""
  for {set line 0} {$line < 30 && [gets $channel text] >= 0} {incr line} { append header "$text\n" }
  close $channel
  if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> design] || $design ne $top} {
    fail "no *DESIGN \"$top\" in the header"
  }
  if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $header -> unit] || $unit != [dict get $units $corner]} {
    fail "capacitance unit not [dict get $units $corner] PF"
  }
  if {![regexp -line {^\*R_UNIT 1 OHM$} $header]} { fail "resistance unit not 1 OHM" }

  if {[catch {read_spef $file} error]} { fail "not read: $error" }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  # Drivers that may stay unannotated, by reason: a pad's pin whose net
  # holds only the chip port and the bond pad placed on the pad (no wire),
  # an output left unconnected (the clock tree's dummy loads), and an
  # output whose net has no load (buffers left so by repair).
  set state none
  set reasons {pad 0 unconnected 0 unloaded 0}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> total]} {
      set state list
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      if {$partial != 0} { fail "$partial partially unannotated drivers" }
      set state done
      continue
    }
    if {$state ne "list"} { fail "report line not understood: $line" }

    set slash [string last / $line]
    if {$slash < 0} {
      set bterm [$block findBTerm $line]
      if {$bterm eq "NULL"} { fail "unannotated driver $line not found" }
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { fail "unannotated driver $line not found" }
      set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { fail "unannotated driver $line not found" }
      set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
      dict incr reasons unconnected
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      dict incr reasons unloaded
      continue
    }
    set kinds {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      lappend kinds [expr {[$master getType] eq "COVER" ? "bond" : [string match PAD* [$master getType]] ? "pad" : "cell"}]
    }
    if {[llength [$net getBTerms]] == 1 && [lsort $kinds] eq {bond pad}} {
      dict incr reasons pad
      continue
    }
    fail "net [$net getName] (driver $line) has no parasitics"
  }
  if {$state ne "done"} { fail "annotation report incomplete" }
  dict with reasons {
    if {$pad + $unconnected + $unloaded != $total} {
      fail "$total unannotated drivers counted, [expr {$pad + $unconnected + $unloaded}] classified"
    }
    pass "read against [file tail $netlist], capacitance unit $unit PF, unannotated only $pad port nets\
      from pad to bond pad, $unconnected unconnected outputs and $unloaded outputs without load"
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
proc check_sdc {} {
  global file netlist mode root
  set block [load_netlist $netlist 1]
  set text [read_text $file]

  # Names in braces may hold any character, so they are left out of the
  # search for variables.
  if {[regexp -line {^\s*source\s} $text]} { fail "sources a file, so it is not self-contained" }
  regsub -all {\{[^{}]*\}} $text {} bare
  if {[regexp {\$} $bare]} { fail "uses a variable, so it is not self-contained" }

  # Clocks of the mode, from the repository's constraints
  set expected {}
  foreach line [split [read_text $root/constraints/$mode.sdc] "\n"] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*-period\s+([0-9.]+)} $line -> name period]} {
      dict set expected $name $period
    } elseif {[regexp {^\s*create_generated_clock\s.*-name\s+(\S+)} $line -> name]} {
      dict set expected $name generated
    }
  }
  if {[dict size $expected] == 0} { fail "no clock found in constraints/$mode.sdc" }

  if {[catch {read_sdc $file} error]} { fail "not read: $error" }
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set clocks $name [expr {[get_property $clock is_generated] ? "generated" : [get_property $clock period]}]
    if {![get_property $clock is_propagated]} { fail "clock $name is not propagated" }
  }
  compare_sets "clocks and the mode's clocks" $expected $clocks
  dict for {name period} $expected {
    set found [dict get $clocks $name]
    if {($period eq "generated") != ($found eq "generated") ||
        ($period ne "generated" && abs($found - $period) > 1e-4)} {
      fail "clock $name is $found, not $period"
    }
  }
  pass "read with [file tail $netlist], self-contained, clocks [join [dict keys $clocks] {, }] as the $mode mode"
}

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------
if {$view ni {lef netlist liberty spef sdc}} { fail "unknown view $view" }
if {[catch {check_$view} error]} { fail "stopped: $error" }
fail "ended without a verdict"
