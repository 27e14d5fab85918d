#!/bin/bash
# Chip testbench at the pins
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/pins}
only=${2:-}
rtl=${RTL_DIR:-$root/rtl}
tests=(ring_overflow dp_reset_pins dp_reset_counts)
failed=0

if [ -n "$only" ]; then
  case " ${tests[*]} " in
    *" $only "*) tests=("$only") ;;
    *)
      echo "pins: FAIL (no test named $only)"
      exit 1
      ;;
  esac
fi

mkdir -p "$build"
cd "$root"

# Build the chip with the bench models, the RTL package first
echo "== building pins_tb from $rtl"
start=$(date +%s)
design=("$rtl/chepstow_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = chepstow_pkg.sv ] || design+=("$file")
done
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pins_tb --Mdir "$build/obj_dir" -o pins_tb \
    -f tests/models.f "${design[@]}" \
    tb/spi_host.sv tb/ext_sram.sv tb/ts_monitor.sv tests/pins/pins_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "pins: FAIL (build, see $build/build.log)"
  exit 1
fi
echo "== built in $(( $(date +%s) - start )) s"

# Run each test and look for its PASS line
for name in "${tests[@]}"; do
  echo "== running $name"
  start=$(date +%s)
  "$build/obj_dir/pins_tb" +test="$name" +cases="$root/tests/cases" 2>&1 | tee "$build/$name.log"
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ] && grep -q '^PINS PASS$' "$build/$name.log" &&
      ! grep -q '%Error\|Assertion failed' "$build/$name.log"; then
    echo "pins: $name PASS ($seconds s)"
  else
    echo "pins: $name FAIL ($seconds s, see $build/$name.log)"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "pins: FAIL"
  exit 1
fi
echo "pins: PASS"
