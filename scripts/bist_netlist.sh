#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bist_netlist.sh  Memory BIST runs on the chip netlist
# ----------------------------------------------------------------------
# Usage: scripts/bist_netlist.sh [rtl | NETLIST.v | DATABASE.odb]
# Without an argument the final database of the flow is simulated. The first
# run must pass, the second with a stuck bit in one macro must fail.
set -u
cd "$(dirname "$0")/.."
# shellcheck source=tests/xcheck/netlist.sh
source tests/xcheck/netlist.sh

source_netlist=${1:-$DEFAULT_NETLIST}
fault_bank=u_spec2
fault_address=341
fault_bit=37

cannot_run() {
  echo "BIST NETLIST FAIL: cannot run, $*"
  exit 1
}

folder=build/netsim/bist/$(netsim_name "$source_netlist")
rm -rf "$folder"
mkdir -p "$folder"

# ----------------------------------------------------------------------
# Netlist and models
# ----------------------------------------------------------------------
netsim_need_tools iverilog vvp || cannot_run "tool missing"
netsim_models "$folder" || cannot_run "cell models"
netsim_netlist "$source_netlist" "$folder" || cannot_run "netlist"
echo "netlist $NETLIST"

# Macro model copy with one cell stuck at 1. The model is shared by all ten
# macros, so the testbench enables the fault in one instance by name.
sed -f - "$SRAM_CORE" > "$folder/sram_fault.v" << EOF
/^assign CLK_MUX/a\\
\\
reg fault_enable = 1'b0;\\
wire [P_DATA_WIDTH-1:0] fault_bits = (fault_enable && ADDR_MUX == $fault_address) ?\\
  {{(P_DATA_WIDTH-1){1'b0}}, 1'b1} << $fault_bit : {P_DATA_WIDTH{1'b0}};
s/(DIN_MUX & BM_MUX);/(DIN_MUX \\& BM_MUX) | fault_bits;/
EOF
[ "$(grep -c fault_bits "$folder/sram_fault.v")" -eq 3 ] ||
  cannot_run "stuck-at patch of $SRAM_CORE did not apply"

instance=$(sed -n "s/^\s*RM_IHPSG13_1P_512x64_c2_bm_bist\s\+\(\S*$fault_bank\.u_sram\)\s.*/\1/p" "$NETLIST" | head -1)
[ -n "$instance" ] || cannot_run "no macro of $fault_bank in $NETLIST"
path=$instance
[ "${instance:0:1}" = "\\" ] && path="$instance "
cat > "$folder/fault_enable.v" << EOF
module bist_fault;
  initial #1 bist_tb.dut.${path}.i_SRAM_1P_behavioral_bm_bist.fault_enable = 1'b1;
endmodule
EOF

# ----------------------------------------------------------------------
# Runs, both at once on two threads
# ----------------------------------------------------------------------
declare -A pids status
start=$(date +%s)
for run in good fault; do
  if [ $run = good ]; then
    sources=("$SRAM_CORE")
    roots=(-s bist_tb)
  else
    sources=("$folder/sram_fault.v" "$folder/fault_enable.v")
    roots=(-s bist_tb -s bist_fault)
  fi
  iverilog -g2012 -DFUNCTIONAL -o "$folder/$run.vvp" "${roots[@]}" \
    "$NETLIST" "${MODELS[@]}" "${sources[@]}" tests/bist/bist_tb.sv > "$folder/$run.compile.log" 2>&1 &
  pids[$run]=$!
done
for run in good fault; do
  if ! wait "${pids[$run]}"; then
    grep -v "sorry:" "$folder/$run.compile.log" | head -20
    cannot_run "compile of the $run run failed, see $folder/$run.compile.log"
  fi
done
built=$(date +%s)

timeout 900 vvp -n "$folder/good.vvp" +expect_fail=0 > "$folder/good.log" 2>&1 &
pids[good]=$!
timeout 900 vvp -n "$folder/fault.vvp" +expect_fail=1 > "$folder/fault.log" 2>&1 &
pids[fault]=$!
wait "${pids[good]}"
status[good]=$?
wait "${pids[fault]}"
status[fault]=$?
finished=$(date +%s)

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
verdict=0
for run in good fault; do
  if [ $run = good ]; then
    echo "--- run without fault, bist_fail expected 0"
  else
    echo "--- run with cell $fault_address:$fault_bit of $instance stuck at 1, bist_fail expected 1"
  fi
  grep -E "^(BIST|bist_done|status)" "$folder/$run.log"
  if [ "${status[$run]}" -ne 0 ] || ! grep -q "^BIST PASS" "$folder/$run.log" ||
     grep -q "^BIST FAIL" "$folder/$run.log"; then
    echo "$run run failed (status ${status[$run]}), see $folder/$run.log"
    verdict=1
  fi
done
echo "build $((built - start)) s, simulation $((finished - built)) s, logs in $folder"

if [ $verdict -eq 0 ]; then
  echo "BIST NETLIST PASS"
else
  echo "BIST NETLIST FAIL"
fi
exit $verdict
