# ----------------------------------------------------------------------
# rebuffer_chains.tcl  Chains of repair buffers taken out
# ----------------------------------------------------------------------
# Setup repair strings single-load rebuffer cells on some side paths and then
# fails on them: run 16's tree stage left 74 such links, 21 buf_1 in a row
# (2.1 ns) on the worst search path. Every rebuffer cell that drives exactly
# one other rebuffer cell, or is driven by one, is removed before repair runs
# again.
proc orx_remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set chain [$inst getName] 1
      dict set chain [[lindex $loads 0] getName] 1
    }
  }

  # remove_buffers with no name would take out every buffer, the tree too
  set names [dict keys $chain]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::report "Rebuffer chains: [llength $names] cells removed"
  return [llength $names]
}
