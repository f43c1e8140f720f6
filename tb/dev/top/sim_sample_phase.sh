#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD_DIR:-build/top/sample_phase}
fifo=${SAMPLE_FIFO:-rtl/frontend/sample_fifo.sv}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -O2 --top-module tb_sample_phase -Mdir "$out/obj" \
  rtl/common/cdc_sync.sv "$fifo" tb/dev/top/tb_sample_phase.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
timeout 600 "$out/obj/Vtb_sample_phase" | tee "$out/run.log"
grep -q '^PASS$' "$out/run.log"
