#!/bin/bash
# Stream unit testbenches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/units}
only=${2:-}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_DIR:-$root/rtl}
failed=0
ran=0

mkdir -p "$build"

# Compile one testbench into its own folder, unless another was asked for
compile() {
  local name=$1
  shift
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return 1
  fi
  ran=1
  echo "== building $name"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --Mdir "$build/$name" --top-module "${name}_tb" -o "${name}_tb" \
      "$@" "$root/tests/units/${name}_tb.sv" > "$build/$name.build.log" 2>&1; then
    echo "$name: FAIL (build, see $build/$name.build.log)"
    failed=1
    return 1
  fi
}

# Run it and look for its PASS line
run() {
  local name=$1
  shift
  echo "== running $name $*"
  "$build/$name/${name}_tb" "$@" 2>&1 | grep -v '^- ' | tee "$build/$name.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^$name: PASS" "$build/$name.log"; then
    failed=1
  fi
}

macros=(-DFUNCTIONAL
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

gate=("$root/tests/models/sg13g2_slgcp_1.sv" "$rtl/scan_clock_gate.sv")
compile sym_in "${gate[@]}" "$rtl/chepstow_pkg.sv" "$rtl/sync_bits.sv" "$rtl/reset_sync.sv" "$root/tests/models/sg13g2_mux2_1.sv" "$rtl/sym_in.sv" &&
  run sym_in

compile tdi "${gate[@]}" "$rtl/chepstow_pkg.sv" "$rtl/tdi.sv" "$rtl/xsram_if.sv" &&
  run tdi && run tdi +depth720

compile demap "${gate[@]}" "$rtl/chepstow_pkg.sv" "$rtl/demap.sv" &&
  run demap

compile stores "${gate[@]}" "${macros[@]}" "$rtl/chepstow_pkg.sv" "$rtl/sram_1p.sv" "$rtl/llr_ring.sv" "$rtl/dec_buf.sv" &&
  run stores

compile bch "${gate[@]}" "${macros[@]}" "$rtl/chepstow_pkg.sv" "$rtl/sram_1p.sv" "$rtl/dec_buf.sv" "$rtl/bch.sv" \
    "$rtl/ts_out.sv" &&
  run bch

compile ts_out "${gate[@]}" "$rtl/chepstow_pkg.sv" "$rtl/ts_out.sv" &&
  run ts_out

if [ "$ran" -eq 0 ]; then
  echo "stream units: FAIL (no test named $only)"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "stream units: FAIL"
  exit 1
fi
echo "stream units: PASS"
