#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD_DIR:-build/top/sim}
fifo=${SAMPLE_FIFO:-rtl/frontend/sample_fifo.sv}
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -O2 --top-module tb_frontend -Mdir "$out/obj" \
  tb/sim_prims/*.sv rtl/common/fsic_pkg.sv rtl/common/cdc_sync.sv rtl/common/delay_stepper.sv rtl/frontend/adc_capture.sv "$fifo" rtl/frontend/iq_correction.sv rtl/top/clocks.sv \
  rtl/top/reset_synchronizer.sv tb/dev/top/frontend_block.sv tb/dev/top/tb_frontend.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
timeout 1200 "$out/obj/Vtb_frontend" | tee "$out/run.log"
grep -q '^PASS$' "$out/run.log"
