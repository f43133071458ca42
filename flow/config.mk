# ----------------------------------------------------------------------
# config.mk  OpenROAD flow settings of the receiver chip
# ----------------------------------------------------------------------
export DESIGN_NAME     = orx_chip
export DESIGN_NICKNAME = orx_chip
export PLATFORM        = ihp-sg13g2

ORX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export ORX_ROOT
ORX_FLOW  = $(ORX_ROOT)/flow
SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT       = $(PLATFORM_DIR)

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------
ORX_RTL ?= $(shell cd $(ORX_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(ORX_RTL)),)
  ORX_RTL = rtl/orx_pkg.sv $(filter-out rtl/orx_pkg.sv,$(sort $(wildcard $(ORX_ROOT)/rtl/*.sv)))
endif
export VERILOG_FILES = $(foreach file,$(ORX_RTL),$(if $(filter /%,$(file)),$(file),$(ORX_ROOT)/$(file)))
export SDC_FILE      = $(ORX_ROOT)/constraints/flow.sdc
export ORX_SDC       = $(SDC_FILE)

# ----------------------------------------------------------------------
# Kit views: pads come with FOOTPRINT_TCL, the SRAM is added here
# ----------------------------------------------------------------------
export ADDITIONAL_LEFS      = $(KIT)/lef/$(SRAM).lef
export ADDITIONAL_LIBS      = $(KIT)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(KIT)/lib/$(SRAM)_typ_1p20V_25C.lib
# The SRAM's max_capacitance of 6.4e-14 pF is 64 fF written in farads; the
# timing views get a run-time copy with 0.064 pF (flow/Makefile.inc).
ORX_KIT_COPY ?= $(ORX_ROOT)/build/flow/kit
export ADDITIONAL_SLOW_LIBS = $(ORX_KIT_COPY)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(ORX_KIT_COPY)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(KIT)/gds/$(SRAM).gds
export CORNERS              = slow fast

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL   ?= 0
export ABC_AREA             ?= 1
# Booth multipliers: about 3,000 cells less per lane and shorter product stages
export SYNTH_ARGS            = -booth
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS    = 1
export DONT_USE_CELLS        = sg13g2_IOPad*
export DONT_BUFFER_PORTS     = 1
# Each SRAM bank is kept as its own block through synthesis, so that the
# BIST registers of the ten banks, which load the same values, are not merged
# into one register that drives the pins of all ten macros (run17b's rtl
# check and its SRAM input slews); the netlist is flattened after synthesis
# with the RTL's separator (flow/Makefile.inc).
ORX_BANKS = raw0 raw1 raw2 raw3 spec0 spec1 spec2 spec3 est0 est1
include $(ORX_FLOW)/adders.mk
export SYNTH_KEEP_MODULES = $(foreach bank,$(ORX_BANKS),orx_bank$$orx_chip.u_core.u_$(bank)) \
  $(foreach adder,$(ORX_ADDERS),orx_adder$$orx_chip.u_core.$(adder))

# ----------------------------------------------------------------------
# Floorplan: size, pads, macros, keep-out, grid
# ----------------------------------------------------------------------
# The core side came from the netlist's area at 53% (flow/size.tcl) and was
# fixed at RTL freeze from run 11's measured area (2,380 um). Run 24 ended at
# 57.37%; the side is now taken from the placed cell area of the current RTL
# (1,501,000 um2, run 25) at run 24's growth of 1.178 times from placement to
# the final database, with the macros' 1,501,024 um2 (runs/25_outline.rst):
# 52.92% after the global route of run 25v.
export ORX_UTILIZATION = 0.53
export ORX_CORE_SIDE  ?= 2480
export ORX_PAD_DEPTH   = 320
export ORX_RING_BAND   = 35
export ORX_PAD_SPAN    = 2640
export ORX_KEEPOUT     = 0.15
export ORX_MACRO_EDGE  = 40
# One placement row between the back-to-back SRAM rows 3 and 4
export ORX_PAIR_GAP_ROWS = 1

export PRE_FLOORPLAN_TCL   = $(ORX_FLOW)/size.tcl
export FOOTPRINT_TCL       = $(ORX_FLOW)/pads.tcl
export POST_FLOORPLAN_TCL  = $(ORX_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(ORX_FLOW)/macros.tcl
export ORX_MACRO_HALO     = 20
# Wider keep-out on the pin edges and the spine side of the back-to-back
# rows 3 and 4 (flow/halo.tcl)
export ORX_STACK_HALO     = 40
export ORX_STACK_BANKS    = est0 est1 raw2 spec2
export MACRO_PLACE_HALO    = $(ORX_MACRO_HALO) $(ORX_MACRO_HALO)
# Cell-free strips for Metal2 fill over the central logic area (flow/macros.tcl)
# (strip centres; moved with the core's centre from the 2,380 um outline)
export ORX_M2_STRIP_X      ?= 1451.04 1841.28
export ORX_M2_STRIP_WIDTH  ?= 24
export ORX_M2_STRIP_Y0     ?= 851
export ORX_M2_STRIP_Y1     ?= 2451
export PDN_TCL             = $(ORX_FLOW)/pdn.tcl
# Layer parasitics fitted to sign-off's extraction (flow/set_rc.tcl)
export LAYER_PARASITICS_FILE = $(ORX_FLOW)/set_rc.tcl
export POST_PDN_TCL        = $(ORX_FLOW)/post_pdn.tcl
export MAKE_TRACKS         = $(ORX_FLOW)/tracks.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY        ?= 0.55
export GPL_TIMING_DRIVEN    ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export TNS_END_PERCENT       = 100
export SETUP_SLACK_MARGIN    = 0
# 0.1 ns: run 19's sign-off found hold misses of 0.05 ns at fast on SRAM
# data pins after the flow's former 0.05 ns margin
export HOLD_SLACK_MARGIN     = 0.1
# Slew and load are repaired with 10% to spare, since sign-off's extraction
# is fitted, not matched, by flow/set_rc.tcl
export SLEW_MARGIN           = 10
export CAP_MARGIN            = 10
export POST_GLOBAL_PLACE_TCL = $(ORX_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(ORX_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(ORX_FLOW)/check_place.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# IHP's fanout limit of 8 binds the tree, so leaves cluster by 8 at most.
# The leaf buffer is named: the tree builder's own choice made every leaf a
# buf_16 (run 33: 2,823 of them, 128,000 um2), and a derated max-cap choice
# (-sink_buffer_max_cap_derate 0.02, run 34) still gave 3,002 buf_16 and 274
# buf_8. A leaf drives at most 8 registers within 50 um. CTS_ARGS replaces
# the flow's own arguments, so they are repeated.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_buffer sg13g2_buf_8
# Port budgets follow the tree: the SDC is read again before the repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL       = $(ORX_FLOW)/pre_cts.tcl
export POST_CTS_TCL      = $(ORX_FLOW)/cts_repair.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(ORX_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ORX_FLOW)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ORX_FLOW)/post_grt.tcl
# No antenna repair at the global route: in run 37 the repair's first pass
# put in jumpers for 407 violations, its diodes for the 142 left moved cells,
# and the incremental reroute of their nets through the few overflowed edges
# at the macro-row corners did not end (70 minutes with five iterations
# allowed, again with one). Antennas are repaired after detailed routing
# (MAX_REPAIR_ANTENNAS_ITER_DRT, 5 by default).
export SKIP_ANTENNA_REPAIR = 1
# No setup and hold repair on the global route's parasitics: in run 37 it
# read -0.397 ns after its repairs and the stage ended at -1.498 ns (the tree
# had read -0.106 ns), and in run 39 its electrical repair turned spec3's
# A_ADDR[2] path from +0.768 ns (a probe on the tree's database routed with
# no repair) to -3.997 ns, which its timing repair took 81 minutes to bring
# to -1.703 ns, again below the tree's -0.217 ns. Timing is repaired on the
# sign-off parasitics by the ECO rounds after detailed routing; slew and load
# are still repaired after the global route (flow/post_grt.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# Nets across the macro stacks are split at a gap beside them
# (flow/detour.tcl), which left 15 overflowed edges at the stacks' corners in a
# probe on run 11's tree; the router's own iterations take those.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
# Decap cells break Metal1 spacing next to some cells, so only fillers.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FILLCELL_TCL = $(ORX_FLOW)/rail_blockage.tcl
# Timing-driven global placement keeps its repairs only below an overflow of
# 0.5, that is in its second timing iteration: with the branch's netlist the
# run that kept both (run 22, and a CI trial) stopped on an OpenROAD assertion
# in the second, and keeping neither (run 23b) placed at -3.2 ns.
export GPL_KEEP_OVERFLOW ?= 0.5
