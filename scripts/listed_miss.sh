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

echo "check $key: $*"
"$@"
status=$?

if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  echo "check $key: PASS, but signoff/pending still lists it: remove the row"
  exit 1
fi
if [ "$status" -ne 0 ] && [ "$listed" -eq 1 ]; then
  echo "check $key: FAIL, listed in signoff/pending"
  exit 0
fi
if [ "$status" -ne 0 ]; then
  echo "check $key: FAIL"
  exit 1
fi
echo "check $key: PASS"
