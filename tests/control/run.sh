#!/usr/bin/env bash
# Control unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/chepstow/control/tests}
rtl=${RTL_DIR:-$root/rtl}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

verilate() {
  local name=$1
  local top=$2
  shift 2
  echo "== building $name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -j "$threads" --Mdir "$build/$name" --top-module "$top" "$@" \
    > "$build/$name.build.log" 2>&1 || { tail -20 "$build/$name.build.log"; exit 1; }
}

failures=0

expect_pass() {
  local label=$1
  shift
  echo "== running $label"
  if "$@" > "$build/run.log" 2>&1 && tail -n 5 "$build/run.log" | grep -q ": PASS"; then
    echo "   pass"
  else
    tail -n 5 "$build/run.log"
    echo "   FAILED"
    failures=$((failures + 1))
  fi
}

# Clock gates, dividers and resets
verilate clk_rst_tb clk_rst_tb -f tests/models.f "$rtl/clock_gate.sv" "$rtl/clock_mux.sv" \
  "$rtl/reset_sync.sv" "$rtl/clk_rst.sv" tests/control/clk_rst_tb.sv
expect_pass "clk_rst_tb" "$build/clk_rst_tb/Vclk_rst_tb"

# SPI target and registers
verilate spi_tb spi_tb -f tests/models.f "$rtl/chepstow_pkg.sv" "$rtl/sync_bits.sv" \
  "$rtl/clock_gate.sv" "$rtl/clock_mux.sv" "$rtl/reset_sync.sv" "$rtl/clk_rst.sv" \
  "$rtl/scan_clock_gate.sv" "$rtl/spi_target.sv" "$rtl/spi_regs.sv" tests/control/spi_tb.sv
for phase in 0 3 29 71; do
  expect_pass "spi_tb with the host $phase ns late" "$build/spi_tb/Vspi_tb" +phase=$phase
done

# MBIST on the wrappers and the kit models
mbist_sources=("$rtl/chepstow_pkg.sv" "$rtl/sram_2p.sv" "$rtl/sram_1p.sv" "$rtl/clock_gate.sv"
  "$rtl/clock_mux.sv" "$rtl/reset_sync.sv" "$rtl/clk_rst.sv" "$rtl/scan_clock_gate.sv" "$rtl/mbist.sv" tests/control/mbist_tb.sv)
verilate mbist_tb mbist_tb -f tests/models.f "${mbist_sources[@]}"
expect_pass "mbist_tb, good macros" "$build/mbist_tb/Vmbist_tb"
for macro in 0 6 10 13; do
  expect_pass "mbist_tb, stuck bit in macro $macro" "$build/mbist_tb/Vmbist_tb" +fault=$macro
done

# Alias two addresses in a copy of the single-port model
kit_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build/corrupt"
sed 's/^assign ADDR_MUX=.*/assign ADDR_MUX=((A_BIST_EN==1'"'"'b1)?A_BIST_ADDR:A_ADDR) | 9'"'"'h010;/' \
  "$kit_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/corrupt/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
grep -v RM_IHPSG13_1P_core_behavioral tests/models.f > "$build/corrupt/models.f"
echo "$build/corrupt/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$build/corrupt/models.f"
verilate mbist_corrupt mbist_tb -f "$build/corrupt/models.f" "${mbist_sources[@]}"
expect_pass "mbist_tb, single-port model with aliased addresses" "$build/mbist_corrupt/Vmbist_tb" +expect=3f00

if [ "$failures" -ne 0 ]; then
  echo "control tests: $failures FAILED"
  exit 1
fi
echo "control tests: all passed"
