# ----------------------------------------------------------------------
# check_pads.tcl  Pad ring of a database against the pad plan
# ----------------------------------------------------------------------
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set failures {}
proc fail {message} { lappend ::failures $message; puts "FAIL  $message" }
proc pass {message} { puts "ok    $message" }
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# Lines of a numbered section, up to the next section title
proc section {lines title} {
  set start -1
  for {set index 1} {$index < [llength $lines] - 1} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^-+$} [lindex $lines [expr {$index - 1}]]] && [regexp {^-+$} [lindex $lines [expr {$index + 1}]]]} {
      if {$start >= 0} { return [lrange $lines $start [expr {$index - 2}]] }
      if {[regexp "^\\d+ $title\$" $line]} { set start [expr {$index + 2}] }
    }
  }
  if {$start < 0} { error "no section \"$title\" in the specification" }
  return [lrange $lines $start end]
}

# Simple tables of a section as {header rows}; a row whose first column is
# blank continues the row above
proc tables {lines} {
  set borders {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^=+( +=+)+\s*$} [lindex $lines $index]]} { lappend borders $index }
  }
  if {[llength $borders] % 3} { error "a table of [llength $borders] border lines is not closed" }
  set result {}
  foreach {top middle bottom} $borders {
    set spans [regexp -all -indices -inline {=+} [lindex $lines $top]]
    set parsed {}
    foreach index [concat [expr {$top + 1}] [expr {$middle + 1}]] last [list $middle $bottom] {
      set rows {}
      for {} {$index < $last} {incr index} {
        set line [lindex $lines $index]
        if {[string trim $line] eq ""} continue
        set values {}
        foreach span $spans next [lrange $spans 1 end] {
          set end [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
          lappend values [string trim [string range $line [lindex $span 0] $end]]
        }
        if {[lindex $values 0] eq "" && [llength $rows]} {
          lset rows end [lmap old [lindex $rows end] new $values {string trim "$old $new"}]
        } else {
          lappend rows $values
        }
      }
      lappend parsed $rows
    }
    lappend result [list [lindex $parsed 0 0] [lindex $parsed 1]]
  }
  return $result
}

if {[catch {

set root [setting ORX_ROOT [pwd]]
set odb  [setting ORX_ODB $root/build/flow/results/ihp-sg13g2/orx_chip/base/6_final.odb]
set spec [setting ORX_SPEC $root/doc/specification.rst]

# ----------------------------------------------------------------------
# Pad plan from the specification
# ----------------------------------------------------------------------
if {![file exists $spec]} { error "no specification $spec" }
set file [open $spec]
set lines [split [read $file] "\n"]
close $file
set pad_lines [section $lines Pads]
set pad_text [regsub -all {\s+} [join $pad_lines " "] " "]

set plan {}
set cell_rules {}
foreach table [tables $pad_lines] {
  lassign $table header rows
  if {$header eq {Side Pads Signals Supplies}} {
    foreach row $rows {
      lassign $row side count signals supplies
      set side [string tolower $side]
      if {$side ni {north east south west} || ![string is integer -strict $count]} {
        error "pad table row not read: $row"
      }
      set ports {}
      foreach item [split $signals ,] {
        set item [string trim $item]
        if {[regexp {^([a-z][a-z0-9_]*)\[(\d+):(\d+)\]$} $item -> name high low]} {
          for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
        } elseif {[regexp {^[a-z][a-z0-9_]*$} $item]} {
          lappend ports $item
        } else {
          error "signal \"$item\" of the $side side not read"
        }
      }
      set nets {}
      foreach item [split $supplies ,] {
        if {[string trim $item] eq ""} continue
        if {![regexp {^\s*(\d+) ([A-Z]+)\s*$} $item -> number net]} {
          error "supply \"$item\" of the $side side not read"
        }
        dict set nets $net $number
      }
      dict set plan $side [dict create count $count ports $ports nets $nets]
    }
  } elseif {$header eq {Cell Use}} {
    foreach row $rows {
      lassign $row names use
      set cells {}
      foreach name [split $names ,] {
        set name [string trim $name]
        # An abbreviated name replaces the tail of the first (sg13g2_IOPadVdd, Vss)
        if {[llength $cells] && ![string match sg13g2_* $name]} {
          set first [lindex $cells 0]
          set name [string range $first 0 end-[string length $name]]$name
        }
        lappend cells $name
      }
      lappend cell_rules $cells $use
    }
  }
}
if {![dict size $plan]} { error "no pad table with the columns Side, Pads, Signals and Supplies" }
foreach side {north east south west} {
  if {![dict exists $plan $side]} { error "pad table has no $side side" }
}
if {![llength $cell_rules]} { error "no pad cell table with the columns Cell and Use" }
set planned_ports {}
dict for {side entry} $plan { lappend planned_ports {*}[dict get $entry ports] }

# Cell rules: every input or output with its exceptions, named ports,
# supplies by net and the corner cell
set every {}
set named {}
set supply_cells {}
set corner_cell ""
foreach {cells use} $cell_rules {
  if {[regexp {^Every (input|output)\M(.*)$} $use -> class rest]} {
    set except [lmap word [regexp -all -inline {[a-z][a-z0-9_]*} $rest] {
      if {$word in $planned_ports} { set word } else continue }]
    if {[string match " except*" $rest] && ![llength $except]} { error "cell rule \"$use\" not read" }
    dict set every [dict get {input in output out} $class] [list [lindex $cells 0] $except]
  } elseif {[regexp {^[a-z0-9_, ]+$} $use]} {
    foreach port [split [string map {" " ""} $use] ,] {
      if {$port ni $planned_ports} { error "cell rule \"$use\" names $port, not a port of the plan" }
      dict set named $port [lindex $cells 0]
    }
  } elseif {$use in {{Core supply} {I/O supply}}} {
    lappend supply_cells {*}$cells
  } elseif {$use eq "Corners"} {
    set corner_cell [lindex $cells 0]
  } else {
    error "cell rule \"$use\" for $cells not read"
  }
}
# A supply cell serves the net named by the rest of its name after the
# supply cells' common prefix (IOVdd of sg13g2_IOPadIOVdd)
set supply_prefix [lindex $supply_cells 0]
foreach name $supply_cells {
  while {![string match $supply_prefix* $name]} { set supply_prefix [string range $supply_prefix 0 end-1] }
}
if {[llength $supply_cells] < 2} { error "supply cells of the plan not read: $supply_cells" }
if {![regexp {with an ``(\w+)`` cell at each corner} $pad_text -> corner_named] || $corner_named ne $corner_cell} {
  error "corner cell of the text and the cell table differ or are missing"
}

# Totals and naming rules of the text
if {![regexp {(\d+) in all} $pad_text -> total]} { error "total pad count not found" }
if {![regexp {There are (\d+) signal pads, (\d+) VDD and (\d+) VSS core supply pads and (\d+) pairs of I/O supply pads} \
      $pad_text -> signal_total vdd_total vss_total io_pairs]} {
  error "pad count sentence not read"
}
if {![regexp {Pad instances are named ``pad_<port>``, with the bit appended for a bus \(``(pad_\w+)``\)} \
      $pad_text -> signal_example]} {
  error "signal pad naming rule not read"
}
if {![regexp {Supply pads are named by net, side and index \(([^)]*)\)} $pad_text -> supply_examples]} {
  error "supply pad naming rule not read"
}
set supply_examples [regexp -all -inline {pad_\w+} $supply_examples]
set apart [regexp {A supply pad never abuts another pad} $pad_text]

set sums {}
dict for {side entry} $plan {
  dict incr sums pads [dict get $entry count]
  dict incr sums signals [llength [dict get $entry ports]]
  dict for {net number} [dict get $entry nets] { dict incr sums $net $number }
  set planned [expr {[llength [dict get $entry ports]] + [tcl::mathop::+ 0 {*}[dict values [dict get $entry nets]]]}]
  check {$planned == [dict get $entry count]} \
    "plan: $side side $planned signals and supplies for [dict get $entry count] pads"
}
foreach {name stated} [list pads $total signals $signal_total VDD $vdd_total VSS $vss_total IOVDD $io_pairs IOVSS $io_pairs] {
  set tabled [expr {[dict exists $sums $name] ? [dict get $sums $name] : 0}]
  check {$tabled == $stated} "plan: $name $tabled in the table, $stated in the text"
}

# Keep-out from the floorplan, its supply from the power grid section
set floorplan_text [regsub -all {\s+} [join [section $lines Floorplan] " "] " "]
if {![regexp {The (south|north)-(west|east) corner of the core, (\d+)% of each side \((\d+) x (\d+) um\)} \
      $floorplan_text -> keep_vertical keep_horizontal keep_share keep_width keep_height]} {
  error "keep-out sentence of the floorplan section not read"
}
set grid_text [regsub -all {\s+} [join [section $lines {Power grid}] " "] " "]
if {![regexp {joined to the (\w+) core supply pads} $grid_text -> joined]} {
  error "ring's supply pads not read in the power grid section"
}
if {![regexp {fed from the ring's (\w+) and (\w+) sides} $grid_text -> fed_first fed_second]} {
  error "keep-out supply not read in the power grid section"
}
set words {one 1 two 2 three 3 four 4 five 5 six 6 eight 8 ten 10 twelve 12 sixteen 16}
set joined [expr {[dict exists $words $joined] ? [dict get $words $joined] : $joined}]
check {$joined == $vdd_total + $vss_total} "plan: ring joined to $joined core supply pads, $vdd_total VDD and $vss_total VSS"
if {[lsort [list $fed_first $fed_second]] ne [lsort [list $keep_vertical $keep_horizontal]]} {
  error "keep-out in the $keep_vertical-$keep_horizontal corner, fed from the $fed_first and $fed_second sides"
}

# ----------------------------------------------------------------------
# Pads of the database
# ----------------------------------------------------------------------
if {![file exists $odb]} { error "no database $odb" }
source $root/scripts/pad_ring.tcl
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pads [orx_pad_rows $block]
check {[llength $pads] == $total} "[llength $pads] pads of $total"

# Each pad: name, cell, direction and supply pin
set before [llength $failures]
set by_name {}
set by_signal {}
set indices {}
foreach pad $pads {
  lassign $pad side order instance cell signal direction x y
  dict set by_name $instance $pad
  dict lappend by_signal $signal $instance
  set problems {}
  if {$direction in {in out}} {
    set want pad_[regsub -all {\[(\d+)\]} $signal {_\1}]
    if {[dict exists $named $signal]} {
      set want_cell [dict get $named $signal]
    } elseif {[dict exists $every $direction] && $signal ni [lindex [dict get $every $direction] 1]} {
      set want_cell [lindex [dict get $every $direction] 0]
    } else {
      set want_cell ""
    }
  } elseif {$direction eq "supply"} {
    set want_cell ""
    foreach candidate $supply_cells {
      if {[string equal -nocase [string range $candidate [string length $supply_prefix] end] $signal]} {
        set want_cell $candidate
      }
    }
    set want "pad_[string tolower $signal]_[string index $side 0]*"
    if {[regexp {^pad_[a-z]+_[nesw](\d+)$} $instance -> index]} { dict lappend indices "$side $signal" $index }
    set pin [[$block findInst $instance] findITerm [string tolower $signal]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $signal} {
      lappend problems "its [string tolower $signal] pin is not on $signal"
    }
  } else {
    set want "a port or supply net"
    set want_cell ""
    lappend problems "serves $signal, direction $direction"
  }
  if {![string match $want $instance]} { lappend problems "named $instance, not $want" }
  if {$want_cell eq ""} {
    lappend problems "cell $cell, none in the plan"
  } elseif {$cell ne $want_cell} {
    lappend problems "cell $cell, not $want_cell"
  }
  if {[llength $problems]} { fail "$instance ($side $order, $signal): [join $problems {, }]" }
}
dict for {key found} $indices {
  set expected {}
  for {set index 0} {$index < [llength $found]} {incr index} { lappend expected $index }
  if {[lsort -integer $found] ne $expected} { fail "$key pads indexed [lsort -integer $found], not $expected" }
}
dict for {signal instances} $by_signal {
  if {[llength $instances] > 1 && $signal ni {VDD VSS IOVDD IOVSS}} { fail "$signal served by $instances" }
}
foreach example [concat $signal_example $supply_examples] {
  if {![dict exists $by_name $example]} { fail "the plan's example $example is not a pad" }
}
if {[llength $failures] == $before} {
  pass "every pad named and celled as the plan gives, the plan's [expr {[llength $supply_examples] + 1}] name examples found"
}

# Each side: pads, signals and supplies
foreach side {north east south west} {
  set entry [dict get $plan $side]
  set placed [lsearch -all -inline -index 0 $pads $side]
  set signals [lmap pad [lsearch -all -inline -index 5 -not $placed supply] {lindex $pad 4}]
  set missing [lmap port [dict get $entry ports] { if {$port in $signals} continue else { set port } }]
  set foreign [lmap port $signals { if {$port in [dict get $entry ports]} continue else { set port } }]
  set supplies {}
  foreach pad [lsearch -all -inline -index 5 $placed supply] { dict incr supplies [lindex $pad 4] }
  set problems {}
  if {[llength $missing]} { lappend problems "missing [lrange $missing 0 7]" }
  if {[llength $foreign]} { lappend problems "foreign [lrange $foreign 0 7]" }
  foreach net [lsort -unique [concat [dict keys $supplies] [dict keys [dict get $entry nets]]]] {
    set have [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : 0}]
    set want [expr {[dict exists [dict get $entry nets] $net] ? [dict get [dict get $entry nets] $net] : 0}]
    if {$have != $want} { lappend problems "$net $have of $want" }
  }
  if {[llength $placed] != [dict get $entry count]} { lappend problems "[llength $placed] pads" }
  set line "$side side: [llength $placed] pads of [dict get $entry count], [llength $signals] signals, supplies [lsort -stride 2 $supplies]"
  if {![llength $problems]} { pass $line } else { fail "$line; [join $problems {, }]" }
}

# Every chip port has its pad
set unpadded {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $by_signal [$port getName]]} { lappend unpadded [$port getName] }
}
set unplanned [lmap port $planned_ports { if {[$block findBTerm $port] ne "NULL"} continue else { set port } }]
if {![llength $unpadded] && ![llength $unplanned]} {
  pass "ports: the [llength $planned_ports] of the plan are in the database, each with its pad"
} else {
  fail "ports: without a pad [lrange $unpadded 0 7], planned but not in the database [lrange $unplanned 0 7]"
}

# A supply pad never abuts another pad
if {$apart} {
  set narrowest 1e9
  set touching {}
  foreach side {north east south west} {
    set placed [lsearch -all -inline -index 0 $pads $side]
    foreach this [lrange $placed 0 end-1] next [lrange $placed 1 end] {
      if {"supply" ni [list [lindex $this 5] [lindex $next 5]]} continue
      set a [[$block findInst [lindex $this 2]] getBBox]
      set b [[$block findInst [lindex $next 2]] getBBox]
      set gap [expr {($side in {north south} ? [$b xMin] - [$a xMax] : [$b yMin] - [$a yMax]) / $dbu}]
      set narrowest [expr {min($narrowest, $gap)}]
      if {$gap <= 0} { lappend touching "[lindex $this 2]/[lindex $next 2]" }
    }
  }
  set line [format "supply pads apart from their neighbours, narrowest gap %.1f um" $narrowest]
  if {![llength $touching]} { pass $line } else { fail "$line, touching [lrange $touching 0 7]" }
}

# One corner cell at each die corner
set die [$block getDieArea]
set corners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $corner_cell} continue
  set box [$inst getBBox]
  set vertical [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax] ? "north" : "south"}]
  set horizontal [expr {[$box xMin] + [$box xMax] > [$die xMin] + [$die xMax] ? "east" : "west"}]
  dict lappend corners $vertical-$horizontal [$inst getName]
}
check {[lsort [dict keys $corners]] eq {north-east north-west south-east south-west} &&
       [llength [concat {*}[dict values $corners]]] == 4} "$corner_cell cells at the corners: [dict keys $corners]"

# ----------------------------------------------------------------------
# Ring round the keep-out
# ----------------------------------------------------------------------
# The keep-out's neighbours are taken as the two areas of its own size east
# and north of it. Each must be crossed by a strap of every core net that
# starts at the ring's south or west side.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
if {$keep_vertical ne "south" || $keep_horizontal ne "west"} {
  error "only a south-west keep-out is handled, the plan gives $keep_vertical-$keep_horizontal"
}
set keep_x1 [expr {$core_x0 + $keep_share / 100.0 * ($core_x1 - $core_x0)}]
set keep_y1 [expr {$core_y0 + $keep_share / 100.0 * ($core_y1 - $core_y0)}]
set width  [expr {$keep_x1 - $core_x0}]
set height [expr {$keep_y1 - $core_y0}]
check {abs($width - $keep_width) < 1.0 && abs($height - $keep_height) < 1.0} \
  [format "keep-out %.1f x %.1f um at %s%% of the core (plan %s x %s um)" $width $height $keep_share $keep_width $keep_height]

set core_nets [lsort -unique [lmap pad [lsearch -all -inline -index 5 $pads supply] {
  set use ""
  foreach {cells rule} $cell_rules { if {[lindex $pad 3] in $cells} { set use $rule } }
  if {$use eq "Core supply"} { lindex $pad 4 } else continue
}]]
check {[llength $core_nets] == 2} "core supply nets: $core_nets"

foreach name $core_nets {
  set net [$block findNet $name]
  set rings {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set shape [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      lassign $shape x0 y0 x1 y1
      if {[$box getWireShapeType] eq "RING"} {
        if {$y1 <= $core_y0} { dict set rings south $shape }
        if {$x1 <= $core_x0} { dict set rings west $shape }
        if {$y0 >= $core_y1} { dict set rings north $shape }
        if {$x0 >= $core_x1} { dict set rings east $shape }
      } elseif {[$box getWireShapeType] eq "STRIPE"} {
        lappend straps $shape
      }
    }
  }
  set sides [lsort [dict keys $rings]]
  check {[llength $sides] == 4} "$name ring sides: $sides"
  if {![dict exists $rings south] || ![dict exists $rings west]} {
    fail "$name ring has no south or west side along the keep-out"
    continue
  }
  lassign [dict get $rings south] south_x0 south_y0 south_x1 south_y1
  lassign [dict get $rings west] west_x0 west_y0 west_x1 west_y1
  check {$south_x0 <= $core_x0 && $south_x1 >= $keep_x1 && $west_y0 <= $core_y0 && $west_y1 >= $keep_y1 &&
         $south_x0 <= $west_x1 && $west_y0 <= $south_y1} \
    [format "%s ring: south side from x %.1f um, west side from y %.1f um, round the keep-out to %.1f and %.1f um" \
      $name $south_x0 $west_y0 $keep_x1 $keep_y1]

  # Straps from the two ring sides over the keep-out's neighbours
  set from_south {}
  set from_west {}
  foreach shape $straps {
    lassign $shape x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0 && $y0 >= $south_y0 && $y0 <= $south_y1 && $y1 > $core_y0 && $x0 >= $keep_x1 && $x0 < $keep_x1 + $width &&
        $x0 >= $south_x0 && $x1 <= $south_x1} {
      lappend from_south $x0
    }
    if {$x1 - $x0 > $y1 - $y0 && $x0 >= $west_x0 && $x0 <= $west_x1 && $x1 > $core_x0 && $y0 >= $keep_y1 && $y0 < $keep_y1 + $height &&
        $y0 >= $west_y0 && $y1 <= $west_y1} {
      lappend from_west $y0
    }
  }
  set line "$name straps from the ring's south side east of the keep-out: [llength $from_south]"
  if {[llength $from_south]} { append line ", the first at x [tcl::mathfunc::min {*}$from_south] um" }
  check {[llength $from_south]} $line
  set line "$name straps from the ring's west side north of the keep-out: [llength $from_west]"
  if {[llength $from_west]} { append line ", the first at y [tcl::mathfunc::min {*}$from_west] um" }
  check {[llength $from_west]} $line

  # Joints from the ring out to the pads' supply rails
  set ring_x0 [tcl::mathfunc::min {*}[lmap {side shape} $rings {lindex $shape 0}]]
  set ring_y0 [tcl::mathfunc::min {*}[lmap {side shape} $rings {lindex $shape 1}]]
  set ring_x1 [tcl::mathfunc::max {*}[lmap {side shape} $rings {lindex $shape 2}]]
  set ring_y1 [tcl::mathfunc::max {*}[lmap {side shape} $rings {lindex $shape 3}]]
  set joints {}
  foreach shape $straps {
    lassign $shape x0 y0 x1 y1
    if {$x0 < $ring_x0} { dict incr joints west }
    if {$x1 > $ring_x1} { dict incr joints east }
    if {$y0 < $ring_y0} { dict incr joints south }
    if {$y1 > $ring_y1} { dict incr joints north }
  }
  check {[dict size $joints]} "$name ring joined to the pad ring: $joints"
}

if {[llength $failures]} {
  puts "check_pads: failed on [llength $failures] items of the pad plan"
  exit 1
}
puts "check_pads: pass"

} error]} {
  puts "FAIL  check_pads stopped: $error"
  exit 1
}
exit 0
