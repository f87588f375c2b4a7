#!/usr/bin/env bash
# Slew repair on the routed tile, after the ECO stage's Vt swaps: nets that extraction reads within the
# margin of the slew limit get a strong buffer at their driver and are routed again (flow/tile/slew_patch.tcl).
# With no such net the ECO stage's database and route report pass on unchanged.
# Environment: TILE_BUILD TILE_OPENROAD TILE_ROUTE_OPENROAD
set -uo pipefail
cd "$(dirname "$0")/../.."

build=$TILE_BUILD
reports=$build/reports
rm -f "$build/8_slew_nets.txt" "$build/8_slew.odb" "$build/8_slew_preroute.odb" "$reports/8_slew_drc.rpt"

SLEW_STEP=find $TILE_OPENROAD flow/tile/slew_patch.tcl || { echo "slew stage: the search failed"; exit 1; }
test -f "$build/8_slew_nets.txt" || { echo "slew stage: the search wrote no net list"; exit 1; }
if [ ! -s "$build/8_slew_nets.txt" ]; then
  cp "$build/8_eco.odb" "$build/8_slew.odb" && cp "$reports/8_route_drc.rpt" "$reports/8_slew_drc.rpt" || exit 1
  echo "slew stage: no net within the margin, the ECO stage's database passes on"
  exit 0
fi

log=$build/logs/8_slew_apply.log
SLEW_STEP=apply $TILE_ROUTE_OPENROAD flow/tile/slew_patch.tcl > "$log" 2>&1
status=$?
grep -h "^slew patch" "$log"
# the route, once more in a fresh session, where a pin without an access point stopped it
if [ $status -eq 3 ]; then
  SLEW_STEP=reroute SLEW_LOG=$log $TILE_ROUTE_OPENROAD flow/tile/slew_patch.tcl
  status=$?
fi
[ $status -eq 0 ] || { echo "slew stage: the patch failed, log $log"; exit 1; }
test -f "$build/8_slew.odb" || { echo "slew stage: the patch wrote no database"; exit 1; }
