#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_handoff.sh  Reads every hand-off view back, or its self-test
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  shift
fi
handoff=${1:?usage: check_handoff.sh [--self-test] HANDOFF_DIR FINAL_ODB}
odb=${2:?usage: check_handoff.sh [--self-test] HANDOFF_DIR FINAL_ODB}
corners=${ORX_CORNERS:?ORX_CORNERS is not set}
modes=${ORX_MODES:?ORX_MODES is not set}
work=${ORX_WORK:-$root/build/handoff_work}/check
time_limit=1800

fail() {
  echo "FAIL check_handoff: $*"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not installed"
[[ -x ${PYTHON_EXE:-} ]] || fail "PYTHON_EXE does not name a Python with the klayout module"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -s $odb ]] || fail "no database $odb"
rm -rf "$work"
mkdir -p "$work"

# Keep-out of the database, which the GDS must leave empty
keepout=$(ORX_ODB=$odb openroad -no_init -no_splash -exit "$root/flow/keepout.tcl" 2>&1 | awk '/^KEEPOUT /{print $2}')
[[ $(grep -c . <<<"$keepout") == 1 ]] || fail "no single keep-out found in $odb"

# ----------------------------------------------------------------------
# One view in a session of its own
# ----------------------------------------------------------------------
# Usage: check VIEW FILE [NAME=VALUE ...]. The session must end on its own
# PASS line, and any warning or error in its log fails the view, except
# the bond pad's missing timing view, which the kit does not have.
check() {
  local view=$1 file=$2
  shift 2
  local log
  log=$work/$(basename "$file").$view.log
  if [[ $view == gds ]]; then
    timeout $time_limit "$PYTHON_EXE" "$root/scripts/check_handoff_gds.py" "$file" "$handoff/orx_chip.lef" \
      "$keepout" >"$log" 2>&1
  else
    env ORX_VIEW="$view" ORX_FILE="$file" ORX_ODB="$odb" "$@" \
      timeout $time_limit openroad -no_init -no_splash -exit -threads 2 "$root/scripts/check_handoff.tcl" \
      >"$log" 2>&1
  fi
  local status=$?
  local verdict
  verdict=$(grep -E "^(PASS|FAIL) check_handoff " "$log" | tail -1)
  local noise
  noise=$(grep -E "^\[(WARNING|ERROR)|^(Error|Traceback)" "$log" \
    | grep -v "ORD-2011\] LEF master bondpad_70x70 has no liberty cell" | head -3)
  if (( status == 124 )); then
    echo "FAIL check_handoff $view $(basename "$file"): timed out after $time_limit s (see $log)"
    return 1
  elif [[ $verdict == PASS* && $status -eq 0 && -z $noise ]]; then
    echo "$verdict"
    return 0
  elif [[ $verdict == FAIL* ]]; then
    echo "$verdict"
  elif [[ -n $noise ]]; then
    echo "FAIL check_handoff $view $(basename "$file"): $(head -1 <<<"$noise") (see $log)"
  else
    echo "FAIL check_handoff $view $(basename "$file"): ended with status $status and no verdict (see $log)"
  fi
  return 1
}

# ----------------------------------------------------------------------
# Views of the folder
# ----------------------------------------------------------------------
expected="orx_chip.gds orx_chip.lef orx_chip.v orx_chip_pg.v"
for corner in $corners; do expected+=" orx_chip_$corner.lib orx_chip_$corner.spef"; done
for mode in $modes; do expected+=" orx_chip_$mode.sdc"; done

[[ -d $handoff ]] || fail "no folder $handoff"
present=$(cd "$handoff" && ls -A | sort)
wanted=$(tr ' ' '\n' <<<"$expected" | sort)
if [[ $present != "$wanted" ]]; then
  fail "$handoff holds [$(tr '\n' ' ' <<<"$present")], expected [$(tr '\n' ' ' <<<"$wanted")]"
fi

netlist=$handoff/orx_chip.v

if (( ! self_test )); then
  failed=0
  start=$SECONDS
  check gds "$handoff/orx_chip.gds" || failed=1
  check lef "$handoff/orx_chip.lef" || failed=1
  check netlist "$handoff/orx_chip.v" || failed=1
  check netlist "$handoff/orx_chip_pg.v" || failed=1
  for corner in $corners; do
    check liberty "$handoff/orx_chip_$corner.lib" ORX_NETLIST="$netlist" ORX_CORNER="$corner" || failed=1
    check spef "$handoff/orx_chip_$corner.spef" ORX_NETLIST="$netlist" ORX_CORNER="$corner" || failed=1
  done
  for mode in $modes; do
    check sdc "$handoff/orx_chip_$mode.sdc" ORX_NETLIST="$netlist" ORX_MODE="$mode" || failed=1
  done
  (( failed )) && fail "a view failed (logs in $work)"
  echo "PASS check_handoff: every view of $handoff read back against $odb ($((SECONDS - start)) s)"
  exit 0
fi

# ----------------------------------------------------------------------
# Self-test: broken copies, each of which must fail for its own defect
# ----------------------------------------------------------------------
bad=$work/broken
mkdir -p "$bad"
typ=$(tr ' ' '\n' <<<"$corners" | grep '^typ' | head -1)
[[ -n $typ ]] || fail "no typical corner in '$corners'"
first_corner=${corners%% *}

awk '/^  PIN smp_q$/ { skip = 1 } !skip { print } /^  END smp_q$/ { skip = 0 }' \
  "$handoff/orx_chip.lef" >"$bad/orx_chip.lef"

sed 's/^  cell ("orx_chip") {/  cell ("orx_chip_spare") {/' \
  "$handoff/orx_chip_$typ.lib" >"$bad/cell_name_$typ.lib"
sed 's/related_pin : "ring_clk"/related_pin : "core_clk"/' \
  "$handoff/orx_chip_$typ.lib" >"$bad/ring_arcs_$typ.lib"

sed -e '/^module orx_chip /,/);$/{/^ *smp_q,$/d}' -e '/^ input smp_q;$/d' \
  "$handoff/orx_chip.v" >"$bad/orx_chip.v"
sed '0,/\.VDD(VDD)/s//.VDD()/' "$handoff/orx_chip_pg.v" >"$bad/orx_chip_pg.v"

# The first net with two or more cell pins loses its parasitics.
awk '
  /^\*D_NET / && !dropped { held = $0 "\n"; net = $2; pins = 0; holding = 1; next }
  holding {
    held = held $0 "\n"
    if ($1 == "*I") pins++
    if ($1 == "*END") {
      holding = 0
      if (pins >= 2) { dropped = 1; print net > dropped_file } else printf "%s", held
    }
    next
  }
  { print }' dropped_file="$bad/dropped_net.txt" "$handoff/orx_chip_$first_corner.spef" \
  >"$bad/orx_chip_$first_corner.spef"
[[ -s $bad/dropped_net.txt ]] || fail "no net dropped from the SPEF copy"

grep -v '^create_clock -name smp_clk ' "$handoff/orx_chip_func.sdc" >"$bad/no_smp_clk_func.sdc"
{ echo 'source constraints/common.tcl'; cat "$handoff/orx_chip_func.sdc"; } >"$bad/sourcing_func.sdc"

"$PYTHON_EXE" - "$bad/orx_chip.gds" <<'EOF' || fail "cannot write the short GDS"
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("orx_chip")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 3194000, 3000000))
layout.write(sys.argv[1])
EOF

"$PYTHON_EXE" - "$handoff/orx_chip.gds" "$bad/keepout_shape.gds" "$keepout" <<'EOF' ||
import sys
import klayout.db as db
source, target, keepout = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
x0, y0, x1, y1 = (float(value) for value in keepout.split(","))
box = db.DBox((x0 + x1) / 2, (y0 + y1) / 2, (x0 + x1) / 2 + 2, (y0 + y1) / 2 + 2)
layout.top_cell().shapes(layout.layer(8, 0)).insert(box)
layout.write(target)
EOF
  fail "cannot write the GDS with a shape in the keep-out"

# Each case: view, broken file, text that its FAIL line must hold, settings
cases=(
  "lef|$bad/orx_chip.lef|pins and chip ports differ: missing smp_q"
  "liberty|$bad/cell_name_$typ.lib|cell orx_chip_spare, not orx_chip|ORX_NETLIST=$netlist ORX_CORNER=$typ"
  "liberty|$bad/ring_arcs_$typ.lib|no arc for clock ring_clk|ORX_NETLIST=$netlist ORX_CORNER=$typ"
  "netlist|$bad/orx_chip.v|ports and chip ports differ: missing smp_q"
  "netlist|$bad/orx_chip_pg.v|supply pins connected"
  "spef|$bad/orx_chip_$first_corner.spef|has no parasitics|ORX_NETLIST=$netlist ORX_CORNER=$first_corner"
  "sdc|$bad/no_smp_clk_func.sdc|smp_clk|ORX_NETLIST=$netlist ORX_MODE=func"
  "sdc|$bad/sourcing_func.sdc|sources a file|ORX_NETLIST=$netlist ORX_MODE=func"
  "gds|$bad/orx_chip.gds|bounding box"
  "gds|$bad/keepout_shape.gds|shapes in the keep-out"
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r view file wanted settings <<<"$entry"
  line=$(check "$view" "$file" $settings)
  if [[ $line == FAIL* && $line == *"$wanted"* ]]; then
    echo "PASS check_handoff self-test: $(basename "$file") rejected: ${line#FAIL check_handoff }"
  else
    echo "FAIL check_handoff self-test: $(basename "$file") not rejected for '$wanted': $line"
    missed=1
  fi
done
(( missed )) && fail "a broken view was not rejected (logs in $work)"
echo "PASS check_handoff self-test: ${#cases[@]} broken views rejected"
