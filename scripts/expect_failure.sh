#!/bin/sh
# Run a check that must fail on a bad input
# The check passes here only when the command fails and its output holds
# the expected message.
set -u
name=$1
pattern=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"
echo "$name: running, log in $log"
if "$@" >"$log" 2>&1; then
  echo "$name: the command passed, so the check does not see the fault: FAIL"
  exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
  echo "$name: the command failed without '$pattern': FAIL"
  tail -5 "$log"
  exit 1
fi
echo "$name: fails as it must: $(grep -m1 -- "$pattern" "$log" | sed 's/^ *//')"
