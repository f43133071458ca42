# ----------------------------------------------------------------------
# check_skew.tcl  Clock arrival at port registers and SRAMs
# ----------------------------------------------------------------------
# openroad -exit scripts/check_skew.tcl from the project root, with
# ORX_CORNER slow, typ or fast. ORX_SELFTEST=1 turns one leaf clock buffer
# of a port register into a delay cell with 0.3 pF more on its net, and must
# see the check fail.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
proc finish {verdict message} {
  if {$verdict eq "ERROR"} {
    puts "FAIL check_skew[expr {$::selftest ? " selftest" : ""}] $::corner: $message"
    exit 1
  }
  if {$::selftest} {
    if {$verdict eq "FAIL" && $::doctored} {
      puts "PASS check_skew selftest: doctored database rejected ($message)"
      exit 0
    }
    puts "FAIL check_skew selftest: doctored database not rejected ($message)"
    exit 1
  }
  puts "$verdict check_skew $::corner: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set root     [setting ORX_ROOT [pwd]]
set results  $root/build/flow/results/ihp-sg13g2/orx_chip/base
set corner   [setting ORX_CORNER ""]
set odb      [setting ORX_ODB $results/6_final.odb]
set spef     [setting ORX_SPEF [file rootname $odb].spef]
set sdc      [setting ORX_SDC $root/constraints/func.sdc]
set groups   [setting ORX_PORT_GROUPS {smp_ out_ ring_}]
set sram     [setting ORX_SRAM RM_IHPSG13_1P_512x64_c2_bm_bist]
set srams    [setting ORX_SRAM_COUNT 10]
set selftest [setting ORX_SELFTEST 0]
set doctored 0

if {[catch {

# ----------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p2V_3p3V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
}
if {![dict exists $corners $corner]} { finish ERROR "ORX_CORNER is '$corner', not slow, typ or fast" }
lassign [dict get $corners $corner] cell_corner sram_corner io_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
               $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib \
               $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
# ORX_SPEF=placement estimates wires instead, for a look before routing
set files [concat $libs [list $odb $sdc]]
if {$spef ne "placement"} { lappend files $spef }
foreach file $files {
  if {![file exists $file]} { finish ERROR "no file $file" }
}
foreach file $libs { read_liberty $file }
read_db $odb
if {$spef eq "placement"} {
  source $root/flow/set_rc.tcl
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} error]} {
  finish ERROR "SPEF not read: $error"
}
set ::clock_tree_built 1
set ::env(ORX_ROOT) $root
if {[catch {read_sdc $sdc} error]} { finish ERROR "SDC not read: $error" }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Port registers by group
# ----------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }
set register_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} { dict set register_data_pins [get_full_name $pin] 1 }
}

# group -> clock pin -> 1
set members {}
foreach group $groups {
  dict set members $group {}
  foreach port [get_ports -quiet $group*] {
    set name [get_full_name $port]
    if {$name in $clock_ports && [get_property $port direction] eq "input"} continue
    if {[get_property $port direction] in {input inout}} {
      foreach pin [sta::get_fanout -from $port -endpoints_only -flat] {
        set data [get_full_name $pin]
        if {![dict exists $register_data_pins $data]} continue
        set instance [get_full_name [get_cells -of_objects $pin]]
        foreach clock_pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
          if {[dict exists $register_clock_pins [get_full_name $clock_pin]]} {
            dict set members $group [get_full_name $clock_pin] 1
          }
        }
      }
    }
    if {[get_property $port direction] in {output inout}} {
      foreach pin [sta::get_fanin -to $port -startpoints_only -flat] {
        if {[dict exists $register_clock_pins [get_full_name $pin]]} {
          dict set members $group [get_full_name $pin] 1
        }
      }
    }
  }
}

# ----------------------------------------------------------------------
# Self-test: a slow leaf buffer ahead of one port register
# ----------------------------------------------------------------------
if {$selftest} {
  set block [ord::get_db_block]
  set slow_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set picked ""
  foreach group $groups {
    set pins [dict keys [dict get $members $group]]
    if {[llength $pins] < 4} continue
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set shared 0
      foreach other $pins {
        if {[[[sta::sta_to_db_pin [get_pins $other]] getNet] getName] eq [[$iterm getNet] getName]} { incr shared }
      }
      if {$shared * 2 < [llength $pins]} { set picked [$driver getInst]; set picked_pin $pin; break }
    }
    if {$picked ne ""} break
  }
  if {$picked eq "" || $slow_master eq "NULL"} { finish ERROR "no leaf clock buffer to slow down" }
  puts "selftest: [$picked getName] ([[$picked getMaster] getName]) becomes sg13g2_dlygate4sd3_1"
  $picked swapMaster $slow_master
  set_load 0.3 [get_nets -of_objects [get_pins $picked_pin]]
  file mkdir $root/build/layoutchk
  write_db $root/build/layoutchk/skew_selftest.odb
  set doctored 1
}

# ----------------------------------------------------------------------
# Latency of the active edge at a clock pin
# ----------------------------------------------------------------------
# A pin whose fall arrives first is behind an inverted clock, so its active
# (rising) edge is launched by the source's fall.
proc latency {pin_name} {
  set pin [get_pins $pin_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return [list "" [llength $clocks]] }
  set clock [lindex $clocks 0]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} { return [list "" 0] }
  # The clock object gives its edges in seconds, arrivals come in ns
  if {$fall < $rise} {
    set edge [expr {[$clock time fall] * 1e9}]
  } else {
    set edge [expr {[$clock time rise] * 1e9}]
  }
  return [list [get_name $clock] [expr {$rise - $edge}]]
}

proc band {clock} {
  set period [get_property [get_clocks $clock] period]
  return [expr {max(0.03 * $period, 0.5)}]
}

# ----------------------------------------------------------------------
# Mean arrival over all registers of each clock
# ----------------------------------------------------------------------
# The port budgets count from this mean, so every port register and SRAM
# clock pin is held to it.
set register_sums {}
foreach pin [dict keys $register_clock_pins] {
  lassign [latency $pin] clock value
  if {$clock eq ""} continue
  dict set register_sums $clock [list \
    [expr {([dict exists $register_sums $clock] ? [lindex [dict get $register_sums $clock] 0] : 0.0) + $value}] \
    [expr {([dict exists $register_sums $clock] ? [lindex [dict get $register_sums $clock] 1] : 0) + 1}]]
}
set clock_mean {}
dict for {clock sums} $register_sums {
  dict set clock_mean $clock [expr {[lindex $sums 0] / [lindex $sums 1]}]
}

set failures {}
proc summary {label clock values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {![dict exists $::clock_mean $clock]} {
    puts "FAIL  $label: no register on $clock to take a mean from"
    lappend ::failures "$label $clock mean"
    return
  }
  set reference [dict get $::clock_mean $clock]
  set off [expr {max($high - $reference, $reference - $low)}]
  set limit [band $clock]
  set status [expr {$off <= $limit ? "ok" : "FAIL"}]
  puts [format "%-8s %-9s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" \
    $label $clock $count $low $mean $high [expr {$high - $low}] $reference $off $limit $status]
  if {$status eq "FAIL"} { lappend ::failures "$label $clock" }
}

puts "corner $corner, [file tail $odb], [expr {$spef eq "placement" ? "wires estimated from placement" : [file tail $spef]}], [file tail $sdc]"
puts "late arrival of the active edge in ns; off is the largest distance from the mean over all registers of the clock"
puts [format "%-8s %-9s %5s %8s %8s %8s %8s %8s %8s %8s" group clock pins min mean max skew "reg mean" off limit]

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
foreach group $groups {
  set by_clock {}
  set unclocked 0
  foreach pin [dict keys [dict get $members $group]] {
    lassign [latency $pin] clock value
    if {$clock eq ""} { incr unclocked; continue }
    dict lappend by_clock $clock $value
  }
  if {![dict size $by_clock]} {
    puts [format "%-8s %-9s %5d" $group - 0]
    lappend failures "$group has no port register"
    continue
  }
  dict for {clock values} $by_clock { summary $group $clock $values }
  if {$unclocked} {
    puts "FAIL  $group: $unclocked registers with no single clock"
    lappend failures "$group clocks"
  }
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram" *] -filter "name == A_CLK"]
if {[llength $sram_pins] != $srams} {
  puts "FAIL  [llength $sram_pins] $sram clock pins, expected $srams"
  lappend failures "SRAM count"
} elseif {$srams > 0} {
  set by_clock {}
  set rows {}
  foreach pin $sram_pins {
    lassign [latency [get_full_name $pin]] clock value
    if {$clock eq ""} { lappend failures "[get_full_name $pin] has no single clock"; continue }
    dict lappend by_clock $clock $value
    lappend rows [list [get_full_name $pin] $clock $value]
  }
  dict for {clock values} $by_clock { summary sram $clock $values }
  foreach row [lsort -index 0 $rows] {
    lassign $row name clock value
    puts [format "  %-44s %-9s %8.3f" $name $clock $value]
  }
}

if {[llength $failures]} { finish FAIL "[llength $failures] failures: [join $failures {, }]" }
finish PASS "port registers and SRAM clock pins within max(3% of the period, 500 ps) of the register mean"

} error]} {
  finish ERROR "stopped: $error"
}
