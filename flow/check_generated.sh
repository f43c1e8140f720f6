#!/usr/bin/env bash
set -euo pipefail

# GENERATORS WITHOUT A CHECK MODE
python3 tools/gen_sequences.py > /dev/null
python3 tools/gen_remod_tables.py > /dev/null
python3 tools/gen_demod_tables.py > /dev/null
python3 tools/gen_estimator_bias.py > /dev/null
python3 flow/release/make_adc_stimulus.py tests/cases/release_adc.hex
git diff --exit-code --stat -- \
  rtl/common/sequences_pkg.sv model/include/fsic/sequences.hpp \
  rtl/remod/remod_tables_pkg.sv model/include/fsic/remodulator_tables.hpp \
  rtl/demod/demod_tables_pkg.sv model/include/fsic/demod_tables.hpp \
  rtl/estimator/estimator_bias_pkg.sv model/include/fsic/estimator_bias.hpp \
  tests/cases/release_adc.hex

# GENERATORS WITH ONE
python3 tools/gen_estimator_microcode.py --check
python3 tools/gen_registers.py --check
python3 tools/gen_pinout.py --check
