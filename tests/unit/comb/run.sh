#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  Build and run the combining unit testbench against the model
# ----------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../../.."
BUILD=build/comb
mkdir -p "$BUILD"

RTL="rtl/orx_pkg.sv rtl/orx_sincos.sv rtl/orx_pilot_rom.sv rtl/orx_reciprocal.sv rtl/orx_cordic.sv
     rtl/orx_search.sv rtl/orx_chest.sv rtl/orx_adder.sv rtl/orx_mrc.sv"
# The adders are drawn in library cells
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
RTL="$RTL $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"

# Lane count and case seed
RUNS="2:11 2:12 1:13 3:14 4:15 4:16 2:17 2:18"

failed=0
for lanes in 1 2 3 4; do
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-lint -Wno-style +define+FUNCTIONAL \
       -GFFT_LANES=$lanes --top-module tb_comb -Mdir "$BUILD/obj_l$lanes" \
       $RTL tests/unit/comb/tb_comb.sv > "$BUILD/build_l$lanes.log" 2>&1; then
    echo "build with FFT_LANES=$lanes failed, see $BUILD/build_l$lanes.log"
    failed=1
  fi
done

# Angle unit alone on corner vectors
cordic="$BUILD/cordic"
mkdir -p "$cordic"
rm -f "$cordic/cordic_out.txt"
if verilator --binary --timing -j 2 -Wno-fatal --top-module tb_cordic -Mdir "$BUILD/obj_cordic" \
     rtl/orx_cordic.sv tests/unit/comb/tb_cordic.sv > "$BUILD/build_cordic.log" 2>&1; then
  vectors=$(python3 tests/unit/comb/comb_case.py cordic_gen "$cordic" 5)
  "$BUILD/obj_cordic/Vtb_cordic" +dir="$cordic" +count="$vectors" > "$cordic/sim.log" 2>&1
else
  echo "build of the angle testbench failed, see $BUILD/build_cordic.log"
fi
if ! python3 tests/unit/comb/comb_case.py cordic_check "$cordic"; then
  failed=1
fi

for run in $RUNS; do
  IFS=: read -r lanes seed <<< "$run"
  case_dir="$BUILD/case_l${lanes}_s${seed}"
  mkdir -p "$case_dir"
  rm -f "$case_dir/dump.txt"
  if ! python3 tests/unit/comb/comb_case.py gen "$case_dir" "$seed" "$lanes"; then
    echo "stimulus for $case_dir failed"
    failed=1
    continue
  fi
  if [ -x "$BUILD/obj_l$lanes/Vtb_comb" ]; then
    "$BUILD/obj_l$lanes/Vtb_comb" +dir="$case_dir" $(cat "$case_dir/args.txt") > "$case_dir/sim.log" 2>&1
  fi
  if grep -q "Assertion failed" "$case_dir/sim.log"; then
    echo "assertion failed in $case_dir, see $case_dir/sim.log"
    failed=1
  fi
  if ! python3 tests/unit/comb/comb_case.py check "$case_dir"; then
    failed=1
  fi
done

# The checker must reject a dump with one LLR word, slope, correction or
# band shift changed
first="$BUILD/case_l2_s11"
if [ -f "$first/dump.txt" ]; then
  for key in word slope corr shift; do
    bad="$BUILD/case_bad_$key"
    mkdir -p "$bad"
    cp "$first"/expected.json "$bad"/
    python3 - "$first/dump.txt" "$bad/dump.txt" "$key" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
key = sys.argv[3]
for n, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == key:
        value = int(fields[-1], 16) ^ 1
        lines[n] = " ".join(fields[:-1] + ["%x" % value])
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
    if python3 tests/unit/comb/comb_case.py check "$bad" > "$bad/check.log" 2>&1; then
      echo "checker accepted a dump with one $key changed"
      failed=1
    else
      echo "checker rejects a dump with one $key changed as it should"
    fi
  done
else
  failed=1
fi

# The angle check must reject one changed scale
if [ -f "$cordic/cordic_out.txt" ]; then
  bad="$BUILD/cordic_bad"
  mkdir -p "$bad"
  cp "$cordic/cordic_expected.txt" "$bad"/
  sed '1s/:\(..\)$/:ff/' "$cordic/cordic_out.txt" > "$bad/cordic_out.txt"
  if python3 tests/unit/comb/comb_case.py cordic_check "$bad" > "$bad/check.log" 2>&1; then
    echo "angle check accepted a changed scale"
    failed=1
  else
    echo "angle check rejects a changed scale as it should"
  fi
fi

# Every bank request must be granted: a refused one must trip the assertions
refused="$BUILD/case_refused"
mkdir -p "$refused"
if [ -x "$BUILD/obj_l2/Vtb_comb" ] && [ -f "$first/args.txt" ]; then
  cp "$first"/*.hex "$refused"/
  "$BUILD/obj_l2/Vtb_comb" +dir="$refused" $(cat "$first/args.txt") +refuse_from=200 +refuse_to=400000 \
    > "$refused/sim.log" 2>&1
  if grep -q "Assertion failed" "$refused/sim.log"; then
    echo "refused bank request trips the assertion as it should"
  else
    echo "refused bank request went unnoticed"
    failed=1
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
