# ----------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the receiver
# ----------------------------------------------------------------------
SHELL      := /bin/bash
BUILD      := build
CONFIG     := signoff/orx_chip.toml
THREADS    ?= 8

.PHONY: test lock function bench unit cases count

include flow/Makefile.inc

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
test: lock function place early check-floorplan-bad check-floorplan

lock:
	signoff lock

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# ----------------------------------------------------------------------
# Testbench and unit tests
# ----------------------------------------------------------------------
bench:
	bash tests/bench/run.sh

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
