#!/bin/bash
# ----------------------------------------------------------------------
# gds_finish.sh  Seal ring and density fill of the chip GDS
# ----------------------------------------------------------------------
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RESULTS=$ROOT/build/flow/results/ihp-sg13g2/orx_chip/base
SCRIPT=$ROOT/flow/gds_finish.py
THREADS=${THREADS:-2}

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

finish() {
  # The kit's PCell code prints these for every seal ring
  klayout -n sg13g2 -zz -r "$SCRIPT" "$@" 2>&1 |
    { grep -v -e 'Box.destroy: already destroyed' -e '^fatal: not a git repository' || true; }
}

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
# An empty 800 um die must fail on density without fill and pass with it.
if [ "${1:-}" = "--self-test" ]; then
  TEST=$ROOT/build/gdsfinish/self_test
  mkdir -p "$TEST"
  python3 - "$TEST/empty.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("empty")
top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 800000, 800000))
layout.write(sys.argv[1])
EOF
  rm -f "$TEST/unfilled.gds" "$TEST/filled.gds"
  if finish -rd input="$TEST/empty.gds" -rd output="$TEST/unfilled.gds" -rd fill=0 | tee "$TEST/unfilled.log"; then
    echo "gds_finish self-test: FAIL, an unfilled die was passed"
    exit 1
  fi
  if ! grep -q "global density out of limits" "$TEST/unfilled.log"; then
    echo "gds_finish self-test: FAIL, the unfilled die stopped for another reason"
    exit 1
  fi
  if [ -e "$TEST/unfilled.gds" ]; then
    echo "gds_finish self-test: FAIL, an unfilled die was written"
    exit 1
  fi
  if ! finish -rd input="$TEST/empty.gds" -rd output="$TEST/filled.gds" -rd threads="$THREADS"; then
    echo "gds_finish self-test: FAIL, the filled die was refused"
    exit 1
  fi
  echo "gds_finish self-test: PASS"
  exit 0
fi

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
INPUT=${1:-$RESULTS/6_final.gds}
OUTPUT=${2:-${INPUT%.gds}_sealed.gds}
if [ ! -f "$INPUT" ]; then
  echo "gds_finish: no $INPUT"
  exit 1
fi
# Keep-out from the obstructions of the database beside the GDS
DATABASE=${ORX_DATABASE:-$(dirname "$INPUT")/6_final.odb}
if [ ! -f "$DATABASE" ]; then
  echo "gds_finish: no $DATABASE to read the keep-out from"
  exit 1
fi
KEEPOUT=$(ORX_ODB=$DATABASE openroad -no_init -no_splash -exit "$ROOT/flow/keepout.tcl" 2>&1 | awk '/^KEEPOUT /{print $2}')
if [ "$(echo "$KEEPOUT" | grep -c .)" != 1 ]; then
  echo "gds_finish: no single keep-out obstruction at the core's south-west corner of $DATABASE"
  exit 1
fi

finish -rd input="$INPUT" -rd output="$OUTPUT" -rd threads="$THREADS" -rd keepout="$KEEPOUT" "${@:3}"
