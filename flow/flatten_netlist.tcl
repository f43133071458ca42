# ----------------------------------------------------------------------
# flatten_netlist.tcl  Flattens the kept SRAM bank blocks of the netlist
# ----------------------------------------------------------------------
# Run by Yosys after synthesis (flow/Makefile.inc, target synth):
#   ORX_NETLIST=1_2_yosys.v ORX_LIBS="..." yosys -c flow/flatten_netlist.tcl
# Synthesis keeps each orx_bank instance as a block (SYNTH_KEEP_MODULES in
# flow/config.mk), so that equal registers of different banks are not merged.
# This step flattens the blocks with the RTL's separator, so that a bank's
# registers are named as in a flat synthesis (u_core.u_raw0.neg_din[5]), and
# writes the netlist back in place. The cells' views are read as black boxes
# for their pin directions; opt_clean removes the nets that only joined the
# bank ports.
set netlist $::env(ORX_NETLIST)
foreach lib $::env(ORX_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_verilog -defer $netlist
yosys hierarchy -check -top orx_chip
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys hierarchy -top orx_chip
yosys opt_clean -purge
yosys tee -o $netlist.flat_check.txt check -assert
yosys write_verilog -noattr -nohex -nodec $netlist.flat
# The flat netlist holds a single module
set modules 0
set file [open $netlist.flat r]
while {[gets $file line] >= 0} {
  if {[regexp {^module } $line]} { incr modules }
}
close $file
if {$modules != 1} {
  error "flatten_netlist: $modules modules in the flat netlist"
}
file rename -force $netlist.flat $netlist
