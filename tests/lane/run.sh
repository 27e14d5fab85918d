#!/bin/bash
# LDPC lane against release 1.1's lane
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/lane}
seeds=${LANE_SEEDS:-"1 2 3 4 5 6"}
cycles=${LANE_CYCLES:-2000000}
threads=${LANE_THREADS:-4}
release=ec21b10
failed=0

mkdir -p "$build"

# Take release 1.1's lane from its record, under another name
echo "lane: reading the reference lane from $release"
git -C "$root" show "$release:rtl/ldpc_lane.sv" | sed 's/^module ldpc_lane /module ldpc_lane_ref /' \
  > "$build/ldpc_lane_ref.sv"
if ! grep -q '^module ldpc_lane_ref ' "$build/ldpc_lane_ref.sv"; then
  echo "lane: FAIL (no reference lane in $release)"
  exit 1
fi

# Build the bench around one lane source
build_bench() {
  local name=$1
  local lane=$2
  echo "lane: building $name"
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$build/$name" --top-module lane_tb -o lane_tb \
      "$root/rtl/scan_clock_gate.sv" "$root/tests/models/sg13g2_slgcp_1.sv" "$lane" \
      "$build/ldpc_lane_ref.sv" "$root/tests/lane/lane_tb.sv" > "$build/$name.build.log" 2>&1; then
    echo "lane: FAIL (build of $name, see $build/$name.build.log)"
    exit 1
  fi
}

# Run one seed and keep its log
run_seed() {
  local name=$1
  local seed=$2
  local log="$build/$name.seed$seed.log"
  echo "lane: running $name, seed $seed, $cycles cycles"
  "$build/$name/lane_tb" +seed="$seed" +cycles="$cycles" > "$log" 2>&1
  local status=$?
  grep "^lane_tb:" "$log" | tail -2
  [ "$status" -eq 0 ] && grep -q '^lane_tb: PASS' "$log" && ! grep -q 'FAIL\|Assertion failed\|%Error' "$log"
}

# Compare the lane over every seed
build_bench lane "$root/rtl/ldpc_lane.sv"
for seed in $seeds; do
  run_seed lane "$seed" || failed=1
done

# Check that a wrong read position is caught
# The broken copy reads the old rings at stage 0 instead of stage 1.
sed 's/read_select_q\[entry\]/read_select_q[(entry + 1) % 8]/' "$root/rtl/ldpc_lane.sv" > "$build/ldpc_lane_broken.sv"
if cmp -s "$root/rtl/ldpc_lane.sv" "$build/ldpc_lane_broken.sv"; then
  echo "lane: FAIL (the broken copy is unchanged)"
  failed=1
else
  build_bench broken "$build/ldpc_lane_broken.sv"
  if run_seed broken 1; then
    echo "lane: FAIL (the broken lane passed)"
    failed=1
  else
    echo "lane: the broken lane fails, as it must"
  fi
fi

if [ "$failed" -eq 0 ]; then
  echo "lane: PASS"
else
  echo "lane: FAIL"
fi
exit "$failed"
