#!/bin/bash
# Run a project check that may stand as a listed miss
# A check whose key stands in signoff/pending may fail without failing the
# build, and must fail once it passes, so that its row is removed.
set -u
key="$1"
shift
listed=0
if grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
  listed=1
fi

# Note each result for a summary, where the caller asks for one
record() {
  echo "check $key: $1"
  if [ -n "${CHECK_RESULTS:-}" ]; then
    echo "$2 $key" >> "$CHECK_RESULTS"
  fi
}

echo "check $key: $*"
"$@"
status=$?

if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  record "PASS, but signoff/pending still lists it: remove the row" failed
  exit 1
fi
if [ "$status" -ne 0 ] && [ "$listed" -eq 1 ]; then
  record "FAIL, listed in signoff/pending" listed
  exit 0
fi
if [ "$status" -ne 0 ]; then
  record FAIL failed
  exit 1
fi
record PASS passed
