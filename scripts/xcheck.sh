#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck.sh  Four-state reset check of the chip outputs
# ----------------------------------------------------------------------
# Usage: scripts/xcheck.sh [--self-test] [rtl | NETLIST.v | DATABASE.odb]
# Without an argument the final database of the flow is checked. The self-test
# runs a copy whose bist_done flop has no reset and must fail.
set -u
cd "$(dirname "$0")/.."
# shellcheck source=tests/xcheck/netlist.sh
source tests/xcheck/netlist.sh

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
source_netlist=${1:-$DEFAULT_NETLIST}
cycles=${XCHECK_CYCLES:-6000}

cannot_run() {
  echo "XCHECK FAIL: cannot run, $*"
  exit 1
}

name=$(netsim_name "$source_netlist")
[ $self_test -eq 1 ] && name=${name}_broken
folder=build/netsim/xcheck/$name
rm -rf "$folder"
mkdir -p "$folder"
start=$(date +%s)

# ----------------------------------------------------------------------
# Netlist and models
# ----------------------------------------------------------------------
netsim_need_tools iverilog vvp python3 || cannot_run "tool missing"
netsim_models "$folder" || cannot_run "cell models"
if [ $self_test -eq 1 ] && [ "$source_netlist" = rtl ]; then
  netsim_netlist rtl "$folder" broken || cannot_run "netlist"
else
  netsim_netlist "$source_netlist" "$folder" || cannot_run "netlist"
fi
if [ $self_test -eq 1 ] && [ "$source_netlist" != rtl ]; then
  python3 tests/xcheck/break_reset.py "$NETLIST" "$folder/broken.v" --port bist_done ||
    cannot_run "no broken copy of $NETLIST"
  NETLIST=$folder/broken.v
fi
echo "netlist $NETLIST"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
if ! iverilog -g2012 -DFUNCTIONAL -o "$folder/xcheck.vvp" -s xcheck_tb \
       "$NETLIST" "${MODELS[@]}" "$SRAM_CORE" tests/xcheck/xcheck_tb.sv > "$folder/compile.log" 2>&1; then
  grep -v "sorry:" "$folder/compile.log" | head -20
  cannot_run "compile failed, see $folder/compile.log"
fi
built=$(date +%s)

timeout 1800 vvp -n "$folder/xcheck.vvp" "+cycles=$cycles" > "$folder/xcheck.log" 2>&1
status=$?
finished=$(date +%s)
grep -E "^(XCHECK|status)" "$folder/xcheck.log"
echo "build $((built - start)) s, simulation $((finished - built)) s, log $folder/xcheck.log"
[ $status -eq 0 ] || cannot_run "simulation ended with status $status"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
passed=0
grep -q "^XCHECK PASS" "$folder/xcheck.log" && ! grep -q "^XCHECK FAIL" "$folder/xcheck.log" && passed=1

if [ $self_test -eq 1 ]; then
  if [ $passed -eq 0 ] && grep -q "^XCHECK FAIL bist_done is" "$folder/xcheck.log" &&
     grep -q "^XCHECK FAIL: [0-9]* checks failed" "$folder/xcheck.log"; then
    echo "XCHECK SELF-TEST PASS: the copy with an unreset bist_done flop fails"
    exit 0
  fi
  echo "XCHECK SELF-TEST FAIL: the copy with an unreset bist_done flop was not caught"
  exit 1
fi
[ $passed -eq 1 ]
