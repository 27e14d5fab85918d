#!/bin/sh
# Bus contention on the release 1.0 RTL
# The current testbench must fail on release 1.0, which turns its sram_dq
# drivers on while the SRAM is still releasing the bus after a read. This
# script passes only when the bench reports that contention. Its argument
# is a release 1.0 source tree, with design.json and rtl/.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
release=${1:?give the release 1.0 source tree}
release=$(cd "$release" && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/bench-release-1.0}
mkdir -p "$build"

# Take the release 1.0 RTL
echo "release 1.0: RTL from $release"
files=$(cd "$release" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
design_files="-f tests/models.f"
for file in $files; do
  design_files="$design_files $release/$file"
done

# Run the bench on it, expecting failure
status=0
DESIGN_FILES=$design_files RUNS=${RUNS:-+test=short_frame} BENCH_BUILD=$build \
  tb/run.sh >"$build/run.txt" 2>&1 || status=$?
cat "$build/run.txt"
if [ "$status" -eq 0 ]; then
  echo "release 1.0: FAIL (the bench passes on release 1.0)"
  exit 1
fi
if ! grep -h "contention on sram_dq" "$build"/logs/*.log | head -3; then
  echo "release 1.0: FAIL (the bench fails on release 1.0, but reports no contention)"
  exit 1
fi
echo "release 1.0: the two-state bench reports contention on sram_dq"

# Run it in four states, where the bus shows the drivers' strength
status=0
DESIGN_FILES=$design_files tools/bench_4state.sh "$build/four_state" sustained >"$build/four_state.txt" 2>&1 || status=$?
cat "$build/four_state.txt"
if [ "$status" -eq 0 ] || ! grep -q "contention on sram_dq" "$build/four_state.txt"; then
  echo "release 1.0: FAIL (the four-state bench reports no contention on release 1.0)"
  exit 1
fi
echo "release 1.0: PASS (both benches report contention on sram_dq)"
