#!/usr/bin/env bash
# ----------------------------------------------------------------------
# elaborated.sh  The chip testbench on the RTL as synthesis reads it
# ----------------------------------------------------------------------
# Usage: tests/bench/elaborated.sh [--self-test] [run filter]
#
# Synthesis reads the RTL with Yosys's SystemVerilog front end (read_slang),
# the benches with Verilator. Where the two read a line differently, the
# netlist does something else than the RTL that the benches passed. An
# out-of-range bit select is one such line: Verilator reads it as 0, the
# front end as an undefined bit that synthesis may take as 1.
#
# This script elaborates the RTL with read_slang and proc (hierarchy kept,
# the library cells as black boxes), writes it back as Verilog and runs the
# chip testbench (tests/bench/run.sh) on that copy. Undefined bits of the
# elaborated copy are drawn at random (Verilator's --x-assign unique, seeded
# by each run's +verilator+seed), so that a read that depends on one shows.
#
# The self-test elaborates a copy of the RTL whose Farrow multiplier reads
# its Booth digits from a vector one bit too short (the form of the RTL
# before the mend: digit 8 read bit 18 of an 18-bit vector), and must fail
# the workload run.
set -u
cd "$(dirname "$0")/../.."

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
filter=${1:-}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
folder=build/bench_elaborated
[ $self_test -eq 1 ] && folder=build/bench_elaborated_bad
rm -rf "$folder"
mkdir -p "$folder/src" "$folder/rtl"

fail() {
  echo "ELABORATED BENCH FAIL: $*"
  exit 1
}

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "cannot run, $tool not found"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot run, design.json has no file list"
for file in $files; do
  cp "$file" "$folder/src/" || fail "cannot run, $file missing"
done

if [ $self_test -eq 1 ]; then
  sed -i -e "s/^    logic \[18:0\] digits;$/    logic [17:0] digits;/" \
         -e "s/^    digits = {2'b00, b, 1'b0};$/    digits = {1'b0, b, 1'b0};/" "$folder/src/orx_farrow.sv"
  changed=$(diff rtl/orx_farrow.sv "$folder/src/orx_farrow.sv" | grep -c '^>')
  [ "$changed" -eq 2 ] || fail "cannot run, the self-test changed $changed lines of orx_farrow.sv, not 2"
fi

# Elaboration with the flow's front-end options (ORFS synth_preamble.tcl),
# hierarchy kept so that the bench's references into the chip still resolve
srcs=$(for file in $files; do echo "$folder/src/$(basename "$file")"; done | tr '\n' ' ')
# shellcheck disable=SC2086
if ! yosys -q -l "$folder/elaborate.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top orx_chip $srcs
    setattr -unset init
    hierarchy -top orx_chip
    proc -norom
    bwmuxmap
    bmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $folder/rtl/orx_chip_elaborated.sv" > /dev/null 2>&1; then
  fail "cannot run, elaboration failed, see $folder/elaborate.log"
fi
# The bench imports the package by itself
cp "$folder/src/orx_pkg.sv" "$folder/rtl/orx_pkg.sv"
[ -s "$folder/rtl/orx_chip_elaborated.sv" ] || fail "cannot run, no elaborated netlist"
modules=$(grep -c '^module ' "$folder/rtl/orx_chip_elaborated.sv")
echo "elaborated $modules modules into $folder/rtl/orx_chip_elaborated.sv"

log=$folder/bench.log
BENCH_RTL=$folder/rtl BENCH_BUILD=$folder/bench BENCH_VFLAGS="--x-assign 1 --x-initial 0" \
  bash tests/bench/run.sh "$filter" | tee "$log"
status=${PIPESTATUS[0]}
grep -q "^[0-9]* passed, [0-9]* failed$" "$log" || fail "cannot run, the bench printed no summary"

if [ $self_test -eq 1 ]; then
  if [ "$status" -ne 0 ] && grep -q "^FAIL  test=workload " "$log"; then
    echo "ELABORATED BENCH SELF-TEST PASS: the short Booth digit vector fails the workload"
    exit 0
  fi
  echo "ELABORATED BENCH SELF-TEST FAIL: the short Booth digit vector was not caught"
  exit 1
fi
[ "$status" -eq 0 ] || fail "the bench fails on the elaborated RTL"
echo "ELABORATED BENCH PASS"
