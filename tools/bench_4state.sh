#!/bin/sh
# Chip testbench in four states
# Runs one test of tb/chepstow_tb.sv in the four-state simulator, whose bus
# shows each driver's strength. Arguments: build folder, test name. The
# design files come from design.json, or from DESIGN_FILES.
set -eu

build=${1:?give a build folder}
test=${2:?give a test name}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$build"

# Take the design files
if [ -n "${DESIGN_FILES:-}" ]; then
  design_files=$DESIGN_FILES
else
  design_files="-f tests/models.f $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi
bench_files="tb/spi_host.sv tb/ext_sram.sv tb/ts_monitor.sv tb/tdi_checker.sv tb/chepstow_tb.sv"

# Run the test
log="$build/$test.log"
echo "bench 4-state: $test, log in $log"
status=0
# shellcheck disable=SC2086
poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads "${BENCH_THREADS:-4}" $design_files $bench_files \
  --top chepstow_tb --seed "${BENCH_SEED:-1}" +test="$test" +period_ns="${PERIOD_NS:-8.696}" >"$log" 2>&1 || status=$?
grep 'BENCH ERROR' "$log" | head -5 || true
grep 'BENCH .* ends' "$log" || true
if [ "$status" -eq 0 ] && [ "$(grep -v '^ *$' "$log" | tail -1)" = "BENCH PASS" ]; then
  echo "bench 4-state: $test PASS"
  exit 0
fi
echo "bench 4-state: $test FAIL (exit $status)"
exit 1
