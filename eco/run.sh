#!/usr/bin/env bash
# An ECO script's session, and fresh sessions from its database before detailed routing while the router
# stops on pins without an access point (exit 3). Environment: ECO_BUILD, and the timer's command line as
# arguments before the script.
set -uo pipefail
rm -f "$ECO_BUILD/no_access.txt"
mkdir -p "$ECO_BUILD/logs"

for attempt in 0 1 2 3; do
  log=$ECO_BUILD/logs/session_$attempt.log
  ECO_RESUME=$([ "$attempt" -eq 0 ] && echo 0 || echo 1) ECO_SESSION_LOG=$log "$@" > "$log" 2>&1
  status=$?
  cat "$log"
  [ $status -eq 3 ] || exit $status
done
echo "eco route: still stopped on pins without access after $attempt fresh sessions"
exit 1
