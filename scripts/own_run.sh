#!/usr/bin/env bash
# usage: scripts/own_run.sh NAME LOG COMMAND...
# Runs one check with its output in LOG and prints its verdict lines. A check passes
# only if it exits with status 0 and prints PASS lines and no FAIL line.
set -u
name=$1
log=$2
shift 2

"$@" >"$log" 2>&1
status=$?
verdicts=$(grep -E '^(PASS|FAIL) ' "$log")
[ -n "$verdicts" ] && echo "$verdicts"
if [ "$status" -eq 0 ] && grep -q '^PASS ' <<<"$verdicts" && ! grep -q '^FAIL ' <<<"$verdicts"; then
  exit 0
fi
if ! grep -q '^FAIL ' <<<"$verdicts"; then
  echo "FAIL $name: status $status without a FAIL line, see $log"
fi
exit 1
