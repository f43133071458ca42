# ----------------------------------------------------------------------
# check_place.tcl  Stop the flow on unconstrained paths or illegal macros
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Unconstrained endpoints; a forwarded clock's own port is a clock source
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} { lappend forwarded [get_full_name $source] }
  }
}
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
foreach line [split [exec cat $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name] || $name in $forwarded} continue
  lappend unconstrained $name
}
if {[llength $unconstrained]} {
  utl::error FLW 940 "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4], see $report."
}

# Macros: fixed, inside the core, no overlap
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 941 "Macro [$inst getName] is not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 942 "Macro [$inst getName] leaves the core."
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 943 "Macro [$inst getName] has orientation [$inst getOrient]."
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      utl::error FLW 944 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}

# Slack at the slow corner
# The stock detailed placement step loads the platform's layer parasitics
# over the fitted ones, so they are loaded again before the slack is read
# (run 28: -0.231 ns on the platform's, -0.949 ns on the fitted figures).
source $::env(ORX_ROOT)/flow/set_rc.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
utl::report "Placement checks: constraints complete, [llength $macros] macros legal"
