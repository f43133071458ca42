#!/bin/bash
# ----------------------------------------------------------------------
# run.sh  Build and run the chip smoke test
# ----------------------------------------------------------------------
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
LANES=${LANES:-2}
OUT=$ROOT/build/core/smoke_lanes$LANES
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$OUT"
cd "$ROOT"

RTL="rtl/orx_pkg.sv $(ls rtl/*.sv | grep -v orx_pkg.sv)"

verilator --binary --timing -j 2 --top-module tb_core_smoke -GFFT_LANES=$LANES --Mdir "$OUT/obj" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL \
  $RTL tests/unit/core/tb_core_smoke.sv \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_io/verilog/sg13g2_io.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  > "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$OUT/build.log"
  echo "FAIL core smoke: build failed, see $OUT/build.log"
  exit 1
fi

"$OUT/obj/Vtb_core_smoke" "$@" > "$OUT/run.log" 2>&1
grep -v "^- " "$OUT/run.log"

# Verdict last
verdict=$(grep -m 1 "^PASS\|^FAIL" "$OUT/run.log")
if [ -z "$verdict" ]; then
  verdict="FAIL core smoke: no verdict"
fi
echo "$verdict (FFT_LANES=$LANES)"
[[ "$verdict" == PASS* ]]
