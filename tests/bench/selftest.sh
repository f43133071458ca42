#!/usr/bin/env bash
# ----------------------------------------------------------------------
# selftest.sh  Bench checks seen to fail on broken RTL copies
# ----------------------------------------------------------------------
# Each trial copies rtl/ to the build area, breaks one rule there, and runs
# one bench run on it. The trial passes when that run fails with the
# expected message. rtl/ itself is never touched. BENCH_CASES, when set,
# passes another case folder on to the runs.
set -u
cd "$(dirname "$0")/../.."

root=build/bench/selftest
passed=0
failed=0

# trial NAME RUN_FILTER EXPECTED_MESSAGE PYTHON_EDIT
trial() {
  local name=$1 filter=$2 expected=$3 edit=$4
  local copy=$root/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"

  if ! (cd "$copy/rtl" && python3 -c "$edit"); then
    echo "FAIL  $name: the RTL edit did not apply"
    failed=$((failed + 1))
    return
  fi

  BENCH_RTL=$copy/rtl BENCH_BUILD=$copy bash tests/bench/run.sh "$filter" > "$copy/run.log" 2>&1
  if grep -q "^FAIL" "$copy/run.log" && grep -q "$expected" "$copy"/*.log; then
    echo "PASS  $name: caught ($expected)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the bench did not report '$expected', see $copy/run.log"
    failed=$((failed + 1))
  fi
}

# The core takes a ring reset's cleared BIST toggle as a command
trial ring_reset_command test=bist "rst_ring_n started a BIST run" '
import pathlib
path = pathlib.Path("orx_seq.sv")
text = path.read_text()
old = "if (!booting && !ring_in_reset && !bist_busy && bist_sync != bist_seen) begin"
assert old in text
path.write_text(text.replace(old, "if (!booting && !bist_busy && bist_sync != bist_seen) begin"))
'

# A BIST command during a packet waits for the packet to end
trial bist_waits_for_packet test=bist "more than a run of" '
import pathlib
path = pathlib.Path("orx_seq.sv")
text = path.read_text()
old = "      if (in_packet && bist_req) begin"
assert old in text
path.write_text(text.replace(old, "      if (1'"'"'b0 && in_packet && bist_req) begin"))
'

# An sop during the drain is lost, so the packet keeps the first s0
trial drain_sop_lost test=abort "short packet 0 block 1 word 0: expected" '
import pathlib
path = pathlib.Path("orx_seq.sv")
text = path.read_text()
old = "            if (sop && !drain_bist) begin"
assert old in text
path.write_text(text.replace(old, "            if (1'"'"'b0) begin"))
'

# One idle cycle more at each FFT stage boundary, so the workload passes run longer than specified
trial fft_stage_cycle test=workload "workload pass lengths" '
import pathlib
path = pathlib.Path("orx_fft.sv")
text = path.read_text()
old = "localparam logic [10:0] STAGE_END = 11'"'"'d1030;"
assert old in text
path.write_text(text.replace(old, "localparam logic [10:0] STAGE_END = 11'"'"'d1031;"))
'

# Lost carry in the combiner's prod6 carry-save tree: bit 32 of partial product 7 is dropped from
# the x & y term of the compressor that takes partial products 6, 7 and 8. The short case's DC
# offset puts estimates of about -20,000 beside DC, where both partial products are negative.
# The tree's own assertion goes too, as the mutants check reads the RTL without assertions.
trial prod6_lost_carry "test=reset,seed=1" "short packet 0 block 1 word" '
import pathlib, re
path = pathlib.Path("orx_mrc.sv")
text = path.read_text()
old = "    l1c = csa35(pp[6], pp[7], pp[8]);\n"
assert old in text
text = text.replace(old, old + "    l1c[68] = (pp[6][32] | pp[7][32]) & pp[8][32];\n")
check = re.compile(r"  assert property[^;]*prod6_cs_d[^;]*\$error\([^;]*;\n")
assert len(check.findall(text)) == 1
path.write_text(check.sub("", text))
'

# BIST reports done before the banks have left BIST mode
trial bist_done_early test=bist "bist_done [0-9]* core cycles after the update, expected" '
import pathlib
path = pathlib.Path("orx_mbist.sv")
text = path.read_text()
old = "          if (!(|bist_ready)) begin"
assert old in text
path.write_text(text.replace(old, "          if (1'"'"'b1) begin"))
'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
