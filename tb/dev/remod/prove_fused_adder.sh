#!/usr/bin/env bash
set -euo pipefail

log=$1
shift
here=$(dirname "$0")
adder=$here/../../../rtl/remod/remod_fused_adder.sv

# FUSED FORM AGAINST THE BEHAVIOURAL FORM
yosys -q -l "$log" -p "
  read_slang -D FSIC_FUSED_CARRY $here/ccu2c_stub.sv $adder --top remod_fused_adder $* --blackboxed-module CCU2C
  rename remod_fused_adder gate
  read_verilog -D NO_INCLUDES $(yosys-config --datdir)/ecp5/cells_sim.v
  read_slang $adder --top remod_fused_adder $*
  rename remod_fused_adder gold
  miter -equiv -make_assert gold gate miter
  hierarchy -top miter
  flatten miter
  proc
  opt_clean
  sat -verify -prove-asserts miter
"
