#!/bin/bash
# LDPC unit test: build and run at each posterior width
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LDPC_BUILD:-/var/cache/chepstow/ldpc}
rtl=${RTL_DIR:-$root/rtl}
widths=${LDPC_WIDTHS:-"7 6 8"}
threads=${LDPC_THREADS:-4}
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$rtl/chepstow_pkg.sv"
  "$rtl/sram_1p.sv"
  "$rtl/sram_2p.sv"
  "$root/tests/models/sg13g2_slgcp_1.sv"
  "$rtl/scan_clock_gate.sv"
  "$rtl/ldpc_schedule_rom.sv"
  "$rtl/ldpc_lane.sv"
  "$rtl/ldpc_rotator.sv"
  "$rtl/ldpc_unrotator.sv"
  "$rtl/ldpc_copy.sv"
  "$rtl/ldpc_readout.sv"
  "$rtl/ldpc_check_store.sv"
  "$rtl/ldpc_ctrl.sv"
  "$rtl/ldpc.sv"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tests/ldpc/ldpc_tb.sv"
)

status=0
for width in $widths; do
  folder="$build/w$width"
  echo "ldpc: making blocks for POST_WIDTH $width"
  python3 "$root/tests/ldpc/make_blocks.py" --out "$folder" --post-width "$width"
  blocks=$(cat "$folder/blocks.txt")

  rm -f "$folder/run.log"
  echo "ldpc: building POST_WIDTH $width"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module ldpc_tb -GPOST_WIDTH="$width" \
    --Mdir "$folder/obj" -o ldpc_tb "${sources[@]}" > "$folder/build.log" 2>&1 \
    || { echo "ldpc: build failed, see $folder/build.log"; status=1; continue; }

  echo "ldpc: running POST_WIDTH $width"
  "$folder/obj/ldpc_tb" +vectors="$folder" +blocks="$blocks" | tee "$folder/run.log" || status=1
  if ! grep -q "^ldpc_tb: PASS" "$folder/run.log"; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "ldpc: PASS"
else
  echo "ldpc: FAIL"
fi
exit "$status"
