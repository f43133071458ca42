#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  Build and run the lane unit testbench
# ----------------------------------------------------------------------
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lane}
PASSES=${PASSES:-12}
SEED=${SEED:-1}
RTL="$ROOT/rtl/orx_adder.sv $ROOT/rtl/orx_sincos.sv $ROOT/rtl/orx_farrow.sv $ROOT/rtl/orx_derotator.sv $ROOT/rtl/orx_fft.sv $ROOT/rtl/orx_lane.sv"
# The adders are drawn in library cells
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
RTL="$RTL $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"
status=0

# Lane configurations: two elements per lane, and one lane for all four
for range in "0 1" "2 3" "0 3"; do
  set -- $range
  lo=$1
  hi=$2
  work=$BUILD/unit_${lo}_${hi}
  mkdir -p "$work"
  if ! python3 "$ROOT/tests/unit/lane/gen_vectors.py" --seed $((SEED + lo * 7 + hi)) --passes "$PASSES" \
      --lo "$lo" --hi "$hi" --out "$work/lane.vec"; then
    echo "FAIL vector generation"
    exit 1
  fi
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module tb_lane \
      -GELEM_LO="$lo" -GELEM_HI="$hi" +define+VECTORS=\"$work/lane.vec\" +define+TABLE=\"$work/sincos.hex\" \
      --Mdir "$work/obj" -o tb_lane $RTL "$ROOT/tests/unit/lane/tb_lane.sv" > "$work/build.log" 2>&1; then
    echo "FAIL build of lane $lo..$hi, see $work/build.log"
    exit 1
  fi
  "$work/obj/tb_lane" | tee "$work/run.log"
  if ! grep -q "^PASS" "$work/run.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS lane unit test"
else
  echo "FAIL lane unit test"
fi
exit $status
