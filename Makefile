# ----------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the receiver
# ----------------------------------------------------------------------
SHELL      := /bin/bash
BUILD      := build
CONFIG     := signoff/orx_chip.toml
THREADS    ?= 8

.PHONY: test lock function bench bench-elaborated bench-elaborated-bad unit cases count

include flow/Makefile.inc

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
test: lock function bench-elaborated bench-elaborated-bad place early check-floorplan-bad check-floorplan

lock:
	signoff lock

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# ----------------------------------------------------------------------
# Testbench and unit tests
# ----------------------------------------------------------------------
bench:
	bash tests/bench/run.sh

# The chip bench on the RTL as the synthesis front end elaborates it, and its
# self-test on a copy with an out-of-range Booth digit read
bench-elaborated:
	bash tests/bench/elaborated.sh

bench-elaborated-bad:
	bash tests/bench/elaborated.sh --self-test test=workload

unit:
	bash tests/unit/lane/run.sh
	bash tests/unit/comb/run.sh
	bash tests/unit/infra/run.sh
	bash tests/unit/core/run.sh

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------
# Cell count of one unit
# ----------------------------------------------------------------------
UNIT ?= orx_core
LIB      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

count:
	mkdir -p $(BUILD)/count
	yosys -q -l $(BUILD)/count/$(UNIT).log -p "read_liberty -lib $(LIB); read_liberty -lib $(SRAM_LIB); read_slang $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') --top $(UNIT); synth -top $(UNIT) -flatten -booth; chformal -remove; dfflibmap -liberty $(LIB); abc -liberty $(LIB); opt_clean; stat -liberty $(LIB)"
	grep -E "cells$$|Chip area" $(BUILD)/count/$(UNIT).log | tail -2

# ----------------------------------------------------------------------
# Layout to GDS and sign-off
# ----------------------------------------------------------------------
VARIANT     ?= base
RESULTS     := $(BUILD)/flow/results/ihp-sg13g2/orx_chip/$(VARIANT)
FINAL_ODB   := $(RESULTS)/6_final.odb
FINAL_GDS   := $(RESULTS)/6_final.gds
SEALED_GDS  := $(RESULTS)/6_final_sealed.gds
SIGNOFF_RUN := $(BUILD)/signoff/orx_chip
OPENROAD    := openroad -no_init -no_splash -exit

.PHONY: layout gds check-gds-finish signoff eco-rounds signoff-run own-checks own-checks-bad handoff \
  scan-flush scan-flush-bad stitch-bad xcheck xcheck-bad bist-netlist \
  check-layout check-layout-bad check-ir-em check-ir-em-bad check-skew check-skew-bad \
  check-utilization check-utilization-bad unit-count

# Detailed routing takes most of the run, so it gets more threads. Results
# repeat exactly only at the same counts.
ROUTE_THREADS ?= 12

layout:
	$(MAKE) -f flow/Makefile.inc place cts grt THREADS=$(THREADS) FLOW_VARIANT=$(VARIANT)
	$(MAKE) -f flow/Makefile.inc route finish THREADS=$(ROUTE_THREADS) FLOW_VARIANT=$(VARIANT)

gds:
	THREADS=$(THREADS) bash flow/gds_finish.sh $(FINAL_GDS) $(SEALED_GDS)

check-gds-finish:
	bash flow/gds_finish.sh --self-test

# ECO rounds: each takes the parasitics and failed clock items of a timing run
# of sign-off on the variant before it, and the last round is the hand-off.
# That run fails (exit 1) while violations remain, which is what the round is
# for; a run that cannot judge (exit 2) stops the rounds.
ECO_ROUNDS ?= 2
# First round to make (a later start goes on from the rounds already made)
ECO_START  ?= 1
# Variant after round N: VARIANT, VARIANT_eco, VARIANT_eco2, VARIANT_eco3 ...
eco_name = $(VARIANT)$(if $(filter 0,$(1)),,_eco$(if $(filter 1,$(1)),,$(1)))
FINAL_VARIANT := $(call eco_name,$(ECO_ROUNDS))

signoff: layout gds eco-rounds
	$(MAKE) signoff-run own-checks own-checks-bad handoff check-handoff check-handoff-bad \
	  pad-list power-integrity VARIANT=$(FINAL_VARIANT)

eco-rounds:
	for round in $$(seq $(ECO_START) $(ECO_ROUNDS)); do \
	  from=$(VARIANT); \
	  if [ $$round -eq 2 ]; then from=$(VARIANT)_eco; elif [ $$round -gt 2 ]; then from=$(VARIANT)_eco$$((round - 1)); fi; \
	  to=$(VARIANT)_eco; [ $$round -gt 1 ] && to=$(VARIANT)_eco$$round; \
	  signoff run $(CONFIG) -D variant=$$from --only timing --out $(BUILD)/signoff/$${from}_timing -j $(THREADS); \
	  [ $$? -le 1 ] || exit 1; \
	  $(MAKE) -f flow/Makefile.inc eco FLOW_VARIANT=$$from ECO_VARIANT=$$to \
	    ECO_SPEF=$(CURDIR)/$(BUILD)/signoff/$${from}_timing/parasitics || exit 1; \
	  $(MAKE) gds VARIANT=$$to || exit 1; \
	done

signoff-run:
	signoff run $(CONFIG) -D variant=$(VARIANT) --out $(SIGNOFF_RUN) -j $(THREADS)

own-checks: scan-flush xcheck bist-netlist check-layout check-pads
own-checks-bad: scan-flush-bad stitch-bad xcheck-bad check-layout-bad check-floorplan-bad check-gds-finish \
  check-pads-bad

# ----------------------------------------------------------------------
# Netlist simulations on the final database
# ----------------------------------------------------------------------
scan-flush:
	bash scripts/scan_flush.sh $(FINAL_ODB) $(RESULTS)/scan_chains.txt

scan-flush-bad:
	bash scripts/scan_flush.sh --self-test $(FINAL_ODB) $(RESULTS)/scan_chains.txt

stitch-bad:
	ORX_SCAN_CASE=swap $(OPENROAD) tests/scan/stitch_self_test.tcl
	ORX_SCAN_CASE=split $(OPENROAD) tests/scan/stitch_self_test.tcl

xcheck:
	bash scripts/xcheck.sh rtl
	bash scripts/xcheck.sh $(FINAL_ODB)

xcheck-bad:
	bash scripts/xcheck.sh --self-test $(FINAL_ODB)

bist-netlist:
	bash scripts/bist_netlist.sh $(FINAL_ODB)

# ----------------------------------------------------------------------
# Layout checks after sign-off
# ----------------------------------------------------------------------
LAYOUTCHK := $(BUILD)/layoutchk
CORNER    ?= slow

check-layout: check-ir-em check-skew check-utilization
check-layout-bad: check-ir-em-bad check-skew-bad check-utilization-bad

check-ir-em:
	python3 scripts/check_ir_em.py --run $(SIGNOFF_RUN)

check-ir-em-bad:
	python3 scripts/check_ir_em.py --run $(SIGNOFF_RUN) --selftest --work $(LAYOUTCHK)/selftest_ir

check-skew:
	for corner in slow typ fast; do \
	  ORX_CORNER=$$corner ORX_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_skew.tcl || exit 1; done

check-skew-bad:
	ORX_CORNER=$(CORNER) ORX_ODB=$(FINAL_ODB) ORX_SELFTEST=1 $(OPENROAD) scripts/check_skew.tcl

unit-count:
	ORX_DB=$(FINAL_ODB) $(OPENROAD) scripts/unit_count.tcl

check-utilization:
	ORX_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_utilization.tcl

check-utilization-bad:
	mkdir -p $(LAYOUTCHK)/selftest_util
	sed 's/and it is 53%/and it lies between 1% and 99%/' doc/specification.rst > $(LAYOUTCHK)/selftest_util/wide.rst
	sed 's/and it is 53%/and it lies between 1% and 2%/' doc/specification.rst > $(LAYOUTCHK)/selftest_util/missed.rst
	sed 's/^Utilization is/Occupancy is/' doc/specification.rst > $(LAYOUTCHK)/selftest_util/none.rst
	echo 'read_db $(FINAL_ODB); foreach inst [[ord::get_db_block] getInsts] { \
	  if {[[$$inst getMaster] getType] eq "CORE"} { $$inst setPlacementStatus NONE; break } }; \
	  write_db $(LAYOUTCHK)/selftest_util/unplaced.odb' > $(LAYOUTCHK)/selftest_util/unplace.tcl
	$(OPENROAD) $(LAYOUTCHK)/selftest_util/unplace.tcl
	ORX_ODB=$(FINAL_ODB) ORX_SPEC=$(LAYOUTCHK)/selftest_util/wide.rst $(OPENROAD) scripts/check_utilization.tcl
	! ORX_ODB=$(FINAL_ODB) ORX_SPEC=$(LAYOUTCHK)/selftest_util/missed.rst $(OPENROAD) scripts/check_utilization.tcl
	! ORX_ODB=$(FINAL_ODB) ORX_SPEC=$(LAYOUTCHK)/selftest_util/none.rst $(OPENROAD) scripts/check_utilization.tcl
	! ORX_ODB=$(LAYOUTCHK)/selftest_util/unplaced.odb ORX_SPEC=$(LAYOUTCHK)/selftest_util/wide.rst \
	  $(OPENROAD) scripts/check_utilization.tcl
	@echo "check_utilization rejects a missed band, a missing figure and an unplaced cell"

# ----------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, and their check
# ----------------------------------------------------------------------
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift capture
HANDOFF_RUN      = ORX_ODB=$(FINAL_ODB) ORX_HANDOFF=$(HANDOFF) $(OPENROAD) -threads 2
HANDOFF_CHECK    = ORX_CORNERS="$(HANDOFF_CORNERS)" ORX_MODES="$(HANDOFF_MODES)" \
                   ORX_WORK=$(HANDOFF_WORK) bash scripts/check_handoff.sh

.PHONY: check-handoff check-handoff-bad

handoff: $(SRAM_VIEWS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(SEALED_GDS) $(HANDOFF)/orx_chip.gds
	$(HANDOFF_RUN) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	  ORX_MODE=$$mode $(HANDOFF_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; done
	for corner in $(HANDOFF_CORNERS); do \
	  ORX_CORNER=$$corner $(HANDOFF_RUN) scripts/handoff.tcl > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/liberty_$$corner.log; exit 1; }; done
	ls -l $(HANDOFF)

check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF) $(FINAL_ODB)

check-handoff-bad:
	$(HANDOFF_CHECK) --self-test $(HANDOFF) $(FINAL_ODB)

# ----------------------------------------------------------------------
# Pad list and its check against the pad plan
# ----------------------------------------------------------------------
PADCHK := $(BUILD)/padchk

.PHONY: pad-list check-pads check-pads-bad

pad-list:
	ORX_ODB=$(FINAL_ODB) ORX_RUN=$(VARIANT) ORX_CSV=$(HANDOFF)/pad_list.csv ORX_RST=doc/pad_list.rst \
	  $(OPENROAD) scripts/pad_list.tcl

check-pads:
	ORX_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_pads.tcl

# Each broken input must fail, and for its own reason
check-pads-bad:
	mkdir -p $(PADCHK)
	ORX_ODB=$(FINAL_ODB) ORX_OUT=$(PADCHK) $(OPENROAD) tests/pads/break_pads.tcl
	sed 's/^Side    Pads /Side    Count/' doc/specification.rst > $(PADCHK)/unparsed.rst
	sed 's/^\(sg13g2_IOPadOut30mA *\)out_clk$$/\1out_valid/' doc/specification.rst > $(PADCHK)/out_valid.rst
	! ORX_ODB=$(PADCHK)/swapped.odb $(OPENROAD) scripts/check_pads.tcl > $(PADCHK)/swapped.log
	grep '^FAIL  north side: .*missing rst_core_n, foreign scan_en' $(PADCHK)/swapped.log
	! ORX_ODB=$(PADCHK)/supply.odb $(OPENROAD) scripts/check_pads.tcl > $(PADCHK)/supply.log
	grep '^FAIL  north side: .*VDD 1 of 2, VSS 3 of 2' $(PADCHK)/supply.log
	! ORX_ODB=$(PADCHK)/ring.odb $(OPENROAD) scripts/check_pads.tcl > $(PADCHK)/ring.log
	grep '^FAIL  VSS straps from the ring.s west side north of the keep-out: 0' $(PADCHK)/ring.log
	! ORX_ODB=$(FINAL_ODB) ORX_SPEC=$(PADCHK)/unparsed.rst $(OPENROAD) scripts/check_pads.tcl > $(PADCHK)/unparsed.log
	grep '^FAIL  check_pads stopped: no pad table' $(PADCHK)/unparsed.log
	! ORX_ODB=$(FINAL_ODB) ORX_SPEC=$(PADCHK)/out_valid.rst $(OPENROAD) scripts/check_pads.tcl > $(PADCHK)/out_valid.log
	grep '^FAIL  pad_out_clk .*cell sg13g2_IOPadOut30mA, none in the plan' $(PADCHK)/out_valid.log
	rm -f $(PADCHK)/*.odb
	@echo "check_pads rejects swapped pads, a supply pad on another net, a ring cut short at the keep-out,"
	@echo "an unread pad table and a cell table that the layout does not meet"

# ----------------------------------------------------------------------
# Power-integrity tables
# ----------------------------------------------------------------------
# The sign-off run must have judged VARIANT's final database. Its self-tests
# run in check-ir-em-bad.
.PHONY: power-integrity

power-integrity:
	mkdir -p $(LAYOUTCHK)
	python3 scripts/check_ir_em.py --run $(SIGNOFF_RUN) --variant $(VARIANT) \
	  --rst doc/power_integrity.rst --csv $(LAYOUTCHK)/power_integrity.csv
