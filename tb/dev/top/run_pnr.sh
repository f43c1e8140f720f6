#!/usr/bin/env bash
# Usage: [GRADE=7] tb/dev/top/run_pnr.sh frontend|top SEED
set -euo pipefail
cd "$(dirname "$0")/../../.."

block=$1
seed=$2
out=${BUILD_DIR:-build/top/$block}
mkdir -p "$out"
cells=/usr/local/share/yosys/ecp5/cells_bb.v
common="rtl/common/fsic_pkg.sv rtl/common/cdc_sync.sv rtl/common/delay_stepper.sv rtl/frontend/adc_capture.sv rtl/frontend/sample_fifo.sv
  rtl/frontend/iq_correction.sv rtl/top/clocks.sv rtl/top/reset_synchronizer.sv"

# SYNTHESIS
if [ "$block" = frontend ]; then
  top=frontend_pins
  sources="$common tb/dev/top/frontend_block.sv tb/dev/top/frontend_pins.sv"
  # capture at 120 MHz plus a third, PLL_ADC then derives 107 MHz for dsp
  sed -e 's/"adc_dco" 120.0 MHZ/"adc_dco" 160.0 MHZ/' \
    -e 's/NET "clk_capture" 120.0 MHZ/NET "u_frontend.clk_capture" 160.0 MHZ/' \
    -e '/^FREQUENCY NET "clk_/d' constraints/fusilier.lpf > "$out/block.lpf"
else
  top=fusilier_top
  sources="$(ls rtl/common/*.sv rtl/*/*_pkg.sv | sort -u) $(ls rtl/*/*.sv | grep -v _pkg.sv | grep -v rtl/common/)"
  # port-only stand-ins for units that are not in rtl/ yet
  for stub in tb/dev/top/stubs/*.sv; do
    grep -qs "^module $(basename "$stub" .sv)\b" rtl/*/*.sv || sources="$sources $stub"
  done
  cp constraints/fusilier.lpf "$out/block.lpf"
fi
if [ ! -f "$out/$top.json" ] || [ "$seed" = synth ]; then
  yosys -q -l "$out/yosys.log" -p "read_slang -v $cells $(echo $sources) --top $top;
    synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/stat.txt stat"
fi
[ "$seed" = synth ] && exit 0

# PLACE AND ROUTE
grade=${GRADE:-8}
nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --json "$out/$top.json" --lpf "$out/block.lpf" \
  --placer static --seed "$seed" --report "$out/report_grade${grade}_seed$seed.json" -l "$out/nextpnr_grade${grade}_seed$seed.log" > /dev/null 2>&1
grep -E "Max frequency for clock|Hold|ERROR" "$out/nextpnr_grade${grade}_seed$seed.log" | tail -8
