#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  Build and run the combining unit testbench against the model
# ----------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../../.."
BUILD=build/comb
mkdir -p "$BUILD"

RTL="rtl/orx_pkg.sv rtl/orx_sincos.sv rtl/orx_pilot_rom.sv rtl/orx_reciprocal.sv rtl/orx_cordic.sv
     rtl/orx_search.sv rtl/orx_chest.sv rtl/orx_mrc.sv"

# Lane count, case seed, percentage of refused bank requests
RUNS="2:11:0 2:12:15 1:13:0 3:14:10 4:15:0 4:16:20 2:17:0 2:18:5"

failed=0
for lanes in 1 2 3 4; do
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
       -GFFT_LANES=$lanes --top-module tb_comb -Mdir "$BUILD/obj_l$lanes" \
       $RTL tests/unit/comb/tb_comb.sv > "$BUILD/build_l$lanes.log" 2>&1; then
    echo "build with FFT_LANES=$lanes failed, see $BUILD/build_l$lanes.log"
    failed=1
  fi
done

for run in $RUNS; do
  IFS=: read -r lanes seed deny <<< "$run"
  case_dir="$BUILD/case_l${lanes}_s${seed}_d${deny}"
  mkdir -p "$case_dir"
  rm -f "$case_dir/dump.txt"
  if ! python3 tests/unit/comb/comb_case.py gen "$case_dir" "$seed" "$lanes"; then
    echo "stimulus for $case_dir failed"
    failed=1
    continue
  fi
  if [ -x "$BUILD/obj_l$lanes/Vtb_comb" ]; then
    "$BUILD/obj_l$lanes/Vtb_comb" +dir="$case_dir" +deny="$deny" $(cat "$case_dir/args.txt") \
      > "$case_dir/sim.log" 2>&1
  fi
  if ! python3 tests/unit/comb/comb_case.py check "$case_dir"; then
    failed=1
  fi
done

# The checker must reject a dump with one LLR word changed
first="$BUILD/case_l2_s11_d0"
if [ -f "$first/dump.txt" ]; then
  bad="$BUILD/case_bad"
  mkdir -p "$bad"
  cp "$first"/expected.json "$bad"/
  python3 - "$first/dump.txt" "$bad/dump.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
for n, line in enumerate(lines):
    if line.startswith("word "):
        key, start, value = line.split()
        lines[n] = "word %s %04x" % (start, int(value, 16) ^ 1)
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
  if python3 tests/unit/comb/comb_case.py check "$bad" > "$bad/check.log" 2>&1; then
    echo "checker accepted a corrupted dump"
    failed=1
  else
    echo "checker rejects a corrupted dump as it should"
  fi
else
  failed=1
fi

if [ "$failed" -eq 0 ]; then
  echo "PASS comb unit test"
else
  echo "FAIL comb unit test"
fi
exit "$failed"
