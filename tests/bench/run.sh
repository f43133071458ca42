#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  Builds the chip testbench in Verilator and runs it
# ----------------------------------------------------------------------
# Usage: tests/bench/run.sh [run filter]   e.g. tests/bench/run.sh test=reset
# BENCH_RTL and BENCH_BUILD point the build at another RTL copy (self-tests,
# tests/bench/elaborated.sh), BENCH_CASES the runs at another case folder;
# BENCH_VFLAGS adds Verilator options, BENCH_RUNARGS plusargs to every run
set -u
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
rtl_dir=${BENCH_RTL:-rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
filter=${1:-}
period=8.474
cases=()
[ -n "${BENCH_CASES:-}" ] && cases=("+cases=$BENCH_CASES")

# Bench runs, one plusargs entry each (the sign-off tool appends +period_ns)
runs=(
  "+test=workload"
  "+test=search"
  "+test=channel"
  "+test=reset +seed=1"
  "+test=reset +seed=2 +smp_ns=40.3 +ring_ns=100.7"
  "+test=offset +seed=3 +from=0 +to=5"
  "+test=offset +seed=4 +from=6 +to=11 +smp_ns=40.1 +ring_ns=99.3"
  "+test=ring +seed=5"
  "+test=update +seed=6 +trials=4"
  "+test=bist +seed=7"
  "+test=abort +seed=8"
)

# Sources
rtl=("$rtl_dir/orx_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/orx_pkg.sv" ] || rtl+=("$file")
done
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
bench=(tb/orx_tb_pkg.sv tb/orx_tb.sv)

# Build
mkdir -p "$build"
echo "building in $build"
if ! verilator --binary --timing -j 2 --top-module orx_tb -Mdir "$build/obj" \
      +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ASSIGNIN ${BENCH_VFLAGS:-} \
      "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 -i "error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  [ -n "$filter" ] && [[ "$name" != *"$filter"* ]] && continue
  log="$build/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/Vorx_tb" $run ${BENCH_RUNARGS:-} "${cases[@]}" "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-55s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 "BENCH FAIL" "$log" || tail -n 1 "$log")
    printf "FAIL  %-55s %6.1f s  %s\n" "$name" "$seconds" "$reason"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total run time %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
