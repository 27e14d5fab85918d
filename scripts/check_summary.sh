#!/bin/bash
# Summary of the checks that ran
# Reads the results that scripts/listed_miss.sh noted. A missing or empty
# file means that nothing ran, which is a failure.
set -u
results="$1"
label="${2:-checks}"
if [ ! -s "$results" ]; then
  echo "$label: no results in $results"
  exit 1
fi

# Name the steps by result, in the order they ran
for kind in passed listed failed; do
  names=$(awk -v kind="$kind" '$1 == kind { printf "%s%s", sep, $2; sep = ", " }' "$results")
  count=$(awk -v kind="$kind" '$1 == kind' "$results" | wc -l)
  case $kind in
    passed) echo "$label: $count passed: ${names:-none}" ;;
    listed) echo "$label: $count failed as listed in signoff/pending: ${names:-none}" ;;
    failed) echo "$label: $count failed: ${names:-none}" ;;
  esac
done
unknown=$(awk '$1 != "passed" && $1 != "listed" && $1 != "failed"' "$results" | wc -l)
if [ "$unknown" -ne 0 ]; then
  echo "$label: $unknown unparsed lines in $results"
  exit 1
fi
! grep -q '^failed ' "$results"
