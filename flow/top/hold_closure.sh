#!/usr/bin/env bash
# Hold closure on the routed top, in rounds: extraction, the flat sessions of the whole chip in both modes at
# every corner, and a patch from this round's pins and late cells; the last round only times. The stage fails when a flat
# session still misses, so that no layout that it passes on can fail flat timing.
# Environment: TOP_BUILD TILE_BUILD HOLD_OPENROAD HOLD_STA
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$TOP_BUILD/9_hold
rounds=3
flat_margin=4
setup_margin=5
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "hold closure: $*"
  exit 1
}

sessions() {
  local dir=$1
  for mode in func shift; do
    for corner in fast typical slow; do
      echo "$mode $corner"
    done
  done | xargs -P 3 -L 1 sh -c 'FLAT_MODE=$0 FLAT_CORNER=$1 FLAT_SDC=constraints/vjet_top_$0.sdc \
      FLAT_TOP_NETLIST='"$dir"'/vjet_top.v FLAT_TOP_SPEF='"$dir"'/vjet_top.spef \
      FLAT_TILE_NETLIST=$TILE_BUILD/final.v FLAT_TILE_SPEF=$TILE_BUILD/vjet_tile_$1.spef \
      FLAT_TILE_VIEW=$TILE_BUILD/vjet_tile_$1.lib FLAT_REPORT='"$dir"'/$0-$1/report FLAT_STA="$HOLD_STA" \
      FLAT_PATCH_LIST='"$dir"'/$0-$1.pins FLAT_PATCH_MARGIN='"$flat_margin"' \
      FLAT_SPEED_LIST='"$dir"'/$0-$1.speed FLAT_SPEED_MARGIN='"$setup_margin"' \
      checks/flat_timing/session.sh > '"$dir"'/$0-$1.log 2>&1; exit 0'
  for mode in func shift; do
    for corner in fast typical slow; do
      grep -h "^flat timing $mode $corner: setup" "$dir/$mode-$corner.log" ||
        fail "flat session $mode $corner ended without figures, log $dir/$mode-$corner.log"
      test -f "$dir/$mode-$corner.pins" || fail "flat session $mode $corner wrote no pin list"
      test -f "$dir/$mode-$corner.speed" || fail "flat session $mode $corner wrote no cell list"
    done
  done
}

db=$TOP_BUILD/8_eco.odb
for round in $(seq 0 $rounds); do
  dir=$work/round_$round
  mkdir -p "$dir"
  HOLD_DB=$db HOLD_DIR=$dir $HOLD_OPENROAD flow/top/hold_extract.tcl > "$dir/extract.log" 2>&1 ||
    fail "extraction of $db failed, log $dir/extract.log"
  sessions "$dir"
  if [ "$round" -eq "$rounds" ]; then
    break
  fi
  HOLD_DB=$db HOLD_DIR=$dir HOLD_ROUND=$round HOLD_FLAT_MARGIN=$flat_margin HOLD_OUT=$work/patch_$round.odb \
    $HOLD_OPENROAD flow/top/hold_patch.tcl > "$dir/patch.log" 2>&1
  status=$?
  # the route, once more in a fresh session, where a pin without an access point stopped it
  if [ $status -eq 3 ]; then
    grep -h "^hold patch round" "$dir/patch.log"
    HOLD_DIR=$dir HOLD_OUT=$work/patch_$round.odb $HOLD_OPENROAD flow/top/hold_reroute.tcl > "$dir/reroute.log" 2>&1
    status=$?
    grep -h "^hold reroute" "$dir/reroute.log"
  fi
  [ $status -eq 0 ] || fail "patch round $round failed, logs $dir/patch.log and $dir/reroute.log"
  grep -h "^hold patch round" "$dir/patch.log"
  count=$(cat "$dir/patch.count")
  if [ "$count" = 0 ]; then
    break
  fi
  db=$work/patch_$round.odb
done

# the last sessions timed the database that the final stage starts from
if grep -l "^flat timing FAIL" "$dir"/*.log; then
  fail "flat timing misses on $db after round $round"
fi
echo "$db" > "$work/final_start"
echo "hold closure: $db, flat timing passes in every session"
