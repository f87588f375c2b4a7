#!/usr/bin/env bash
# One flat timing session: the reference register from the top with the tiles' views, then the whole chip.
# Environment: FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF
# FLAT_TILE_VIEW FLAT_REPORT FLAT_IDEAL_CLOCKS, and FLAT_STA, the timer's command line; FLAT_SCRIPT, if set,
# is a script that runs the session in place of checks/flat_timing/flat_timing.tcl.
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p "$(dirname "$FLAT_REPORT")"

if [ "${FLAT_IDEAL_CLOCKS:-0}" != 1 ]; then
  export FLAT_REFERENCE=$FLAT_REPORT.reference
  rm -f "$FLAT_REFERENCE"
  timeout 900 $FLAT_STA checks/flat_timing/reference.tcl > "$FLAT_REPORT.reference.log" 2>&1
  status=$?
  grep -E "^(reference|Error)" "$FLAT_REPORT.reference.log"
  if [ $status -ne 0 ] || [ ! -s "$FLAT_REFERENCE" ]; then
    echo "flat timing FAIL: $FLAT_MODE $FLAT_CORNER: no reference register (status $status, log $FLAT_REPORT.reference.log)"
    exit 2
  fi
fi

timeout 1800 $FLAT_STA ${FLAT_SCRIPT:-checks/flat_timing/flat_timing.tcl}
