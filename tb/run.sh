#!/bin/sh
# Chip testbench runs
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
jobs=${JOBS:-4}
period=${PERIOD_NS:-8.696}
cd "$root"
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log "$build"/logs/*.result

# Take the design files and runs from design.json, else from the sources.
# DESIGN_FILES and RUNS (plusargs, one run a line) override them.
bench_files="tb/spi_host.sv tb/ext_sram.sv tb/ts_monitor.sv tb/tdi_checker.sv tb/chepstow_tb.sv"
if [ -n "${DESIGN_FILES:-}" ]; then
  design_files=$DESIGN_FILES
elif [ -f design.json ]; then
  design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  design_files="rtl/chepstow_pkg.sv $(ls rtl/*.sv | grep -v chepstow_pkg.sv | tr '\n' ' ')"
fi
model_options=""
if [ -z "${DESIGN_FILES:-}" ] && [ -f tests/models.f ]; then
  model_options="-f tests/models.f"
fi
if [ -n "${RUNS:-}" ]; then
  printf '%s\n' "$RUNS" >"$build/runs.txt"
elif [ -f design.json ]; then
  python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' >"$build/runs.txt"
else
  cp tb/runs.txt "$build/runs.txt"
fi

# build
echo "bench: building in $build"
start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module chepstow_tb --Mdir "$build/obj_dir" -j "$jobs" \
  $model_options $design_files $bench_files >"$build/logs/build.txt" 2>&1 || {
  tail -30 "$build/logs/build.txt"
  echo "bench: build FAILED"
  exit 1
}
echo "bench: built in $(( $(date +%s) - start )) s"

# Run one entry; its log is named after the test.
run_one() {
  plusargs=$1
  name=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
  log="$build/logs/$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj_dir/Vchepstow_tb" $plusargs ${EXTRA_PLUSARGS:-} +period_ns=$period >"$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    printf 'bench: %-16s PASS %6.1f s\n' "$name" "$seconds"
  else
    printf 'bench: %-16s FAIL %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    grep 'BENCH ERROR\|%Error\|Assertion' "$log" | head -5 | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
}

# runs, a few at a time
echo "bench: $(wc -l <"$build/runs.txt") runs, $jobs at a time"
running=0
while IFS= read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
  run_one "$plusargs" >"$build/logs/$name.result" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done <"$build/runs.txt"
wait
cat "$build"/logs/*.result

# The limit applies to the runs one after another.
total=$(sed -n 's/.* \(PASS\|FAIL\) *\([0-9.]*\) s.*/\2/p' "$build"/logs/*.result | paste -sd+ | bc)
echo "bench: $total s for all runs one after another"
if grep -q ' FAIL ' "$build"/logs/*.result; then
  echo "bench: FAILED"
  exit 1
fi
echo "bench: all runs passed"
