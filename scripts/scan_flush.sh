#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_flush.sh  Scan flush simulation of a gate-level netlist
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/orx_chip/base
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  shift
fi
design=${1:-$results/6_final.odb}
chains=${2:-$results/scan_chains.txt}
work=$root/build/scan/flush
mkdir -p "$work"

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

for file in "$design" "$chains"; do
  [[ -s $file ]] || fail "$file is missing"
done
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
if [[ $design == *.odb ]]; then
  command -v openroad >/dev/null || fail "openroad is not installed"
  netlist=$work/netlist.v
  echo "read_db $design
write_verilog $netlist" >"$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
    || fail "cannot write a netlist from $design (see $work/write_netlist.log)"
else
  netlist=$design
fi

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# The kit's flops and latches switch Q in zero time, so a register behind a
# deeper branch of the clock tree would see its neighbour's new value. A
# run-time copy gives their Q a delay of 100 ps.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$work/stdcell_delayed.v"
delayed=$(grep -c 'buf #0.1 (Q' "$work/stdcell_delayed.v" || true)
(( delayed > 10 )) || fail "no flop outputs found to delay in the kit's cell models"

# ----------------------------------------------------------------------
# Chain latencies in shift cycles
# ----------------------------------------------------------------------
# A chain led by falling-edge flops takes the bit on scan_in in the same
# cycle, one cycle ahead of a chain of rising-edge flops of equal length.
latencies=$(awk '
  /^#/ || NF == 0 { next }
  {
    flops = 0
    for (i = 2; i <= NF; i++) if ($i !~ /^latch:/) flops++
    lead = ($2 ~ /^fall:/) ? 1 : 0
    printf "+latency%d=%d ", $1, flops - lead
    count++
  }
  END { if (count != 8) exit 1 }' "$chains") || fail "$chains does not hold eight chains"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
simulate() {
  local netlist=$1 log=$2
  iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb \
    "$root/tests/scan/scan_flush_tb.sv" "$netlist" \
    "$work/stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >"$log.compile" 2>&1 || { tail -5 "$log.compile"; echo "SCAN FLUSH FAIL: cannot compile $netlist"; return 2; }
  timeout 1800 vvp -n "$work/flush.vvp" $latencies >"$log" 2>&1 || true
  grep -m1 '^SCAN FLUSH' "$log" || echo "SCAN FLUSH FAIL: simulation ended without a verdict (see $log)"
  grep -q '^SCAN FLUSH PASS' "$log" && ! grep -q '^SCAN FLUSH FAIL' "$log"
}

echo "Netlist: $netlist"
echo "Chains:  $chains ($latencies)"
if ! simulate "$netlist" "$work/flush.log"; then
  exit 1
fi
(( self_test )) || exit 0

# ----------------------------------------------------------------------
# Self-test: two scan inputs swapped in a copy of the netlist
# ----------------------------------------------------------------------
broken=$work/netlist_broken.v
python3 - "$netlist" "$chains" "$broken" <<'EOF' || fail "cannot break a chain in a copy of $netlist"
import re, sys
netlist, chains, broken = sys.argv[1:]
names = []
for line in open(chains):
    fields = line.split()
    if fields and fields[0] == "3":
        names = [field.split(":", 1)[-1].replace("\\", "") for field in fields[1:] if not field.startswith("latch:")]
first, second = names[100], names[600]
text = open(netlist).read()
pins = {}
for name in (first, second):
    match = re.search(r"\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    scan_data = re.search(r"\.SCD\(([^)]*)\)", match.group(1))
    pins[name] = (match.start(1) + scan_data.start(1), match.start(1) + scan_data.end(1), scan_data.group(1))
(a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(pins.values())
text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
open(broken, "w").write(text)
print(f"Self-test: SCD of {first} and {second} swapped")
EOF
status=0
simulate "$broken" "$work/flush_broken.log" || status=$?
if (( status != 1 )) || ! grep -q '^SCAN FLUSH FAIL: scan_out' "$work/flush_broken.log"; then
  echo "SCAN FLUSH SELF-TEST FAIL: the broken chain was not caught by a mismatch"
  exit 1
fi
echo "SCAN FLUSH SELF-TEST PASS: the broken chain was caught"
