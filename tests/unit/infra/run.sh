#!/bin/sh
# ----------------------------------------------------------------------
# run.sh  Infrastructure unit testbenches
# ----------------------------------------------------------------------
# Usage: tests/unit/infra/run.sh [name ...]   (default: every testbench)

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD_DIR:-$ROOT/build/infra/sim}
STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

CELLS="$STDCELL/sg13g2_stdcell.v $STDCELL/sg13g2_udp.v"
MACRO="$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
PRIMS="$RTL/orx_pkg.sv $RTL/orx_sync.sv $RTL/orx_reset_sync.sv $RTL/orx_clock_gate.sv $RTL/orx_clock_mux.sv"

# Sources per testbench
sources() {
  case $1 in
    tb_intake)  echo "$PRIMS $RTL/orx_sample_fifo.sv $RTL/orx_intake.sv $CELLS" ;;
    tb_ring)    echo "$PRIMS $RTL/orx_ring.sv" ;;
    tb_bank)    echo "$PRIMS $RTL/orx_bank.sv $MACRO" ;;
    tb_mbist)   echo "$PRIMS $RTL/orx_bank.sv $RTL/orx_mbist.sv $MACRO" ;;
    tb_outport) echo "$PRIMS $RTL/orx_outport.sv $CELLS" ;;
  esac
}

TESTS=${*:-"tb_intake tb_ring tb_bank tb_mbist tb_outport"}
failed=""

for tb in $TESTS; do
  src=$(sources "$tb")
  log=$BUILD/$tb.log
  if [ -z "$src" ] || [ ! -f "$ROOT/tests/unit/infra/$tb.sv" ]; then
    echo "$tb: no such testbench"
    failed="$failed $tb"
    continue
  fi
  # Icarus throughout, because the cell and macro models are four-state
  if ! iverilog -g2012 -DFUNCTIONAL -o "$BUILD/$tb.vvp" -s "$tb" \
       $src "$ROOT/tests/unit/infra/$tb.sv" > "$log" 2>&1; then
    grep -v "sorry:" "$log" | head -20
    echo "$tb: compile failed"
    failed="$failed $tb"
    continue
  fi
  vvp -n "$BUILD/$tb.vvp" >> "$log" 2>&1
  grep -E "^(ERROR|TEST|[a-z].*:)" "$log" | grep -v "sorry:" | tail -15
  if ! grep -q "^TEST PASS $tb" "$log"; then
    failed="$failed $tb"
  fi
done

if [ -z "$failed" ]; then
  echo "INFRA UNIT TESTS: PASS ($TESTS)"
  exit 0
fi
echo "INFRA UNIT TESTS: FAIL ($failed )"
exit 1
