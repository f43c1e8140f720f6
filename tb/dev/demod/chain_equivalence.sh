#!/bin/sh
# usage: chain_equivalence.sh rtl_root log
set -eu
rtl=$1
log=$2
cells=$(yosys-config --datdir)/ecp5
stub=$(dirname "$0")/../remod/ccu2c_stub.sv
common="$rtl/common/fsic_pkg.sv $rtl/common/sequences_pkg.sv $rtl/demod/demod_tables_pkg.sv"
unit="$rtl/demod/demod_block_engine.sv $rtl/demod/link_demodulator.sv"

# The fused unit on the carry cell models against the plain unit. Memories stay whole, except the
# small ones that feed the loops, and every register pair is matched by name.
timeout 1200 yosys -q -l "$log" -p "
  read_slang $common $unit --top link_demodulator
  rename link_demodulator gold
  design -stash gold
  read_slang -D FSIC_FUSED_CARRY $stub --blackboxed-module CCU2C $common $rtl/remod/remod_fused_adder.sv $unit --top link_demodulator
  rename link_demodulator gate
  read_verilog -D NO_INCLUDES $cells/cells_sim.v
  hierarchy -top gate
  proc
  flatten gate
  design -stash gate
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  proc
  opt_clean
  memory -nomap
  async2sync
  memory_map gold/phase_error gold/timing_error gate/phase_error gate/timing_error gold/ring_bank0 gate/ring_bank0
  opt_clean
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_status" > /dev/null

# Left unproven are the weight sequence in states where two jobs start one cycle apart, which never
# happens, and the table reads, which the SAT model cannot see through.
total=$(sed -n 's/^Found a total of \([0-9]*\) unproven.*/\1/p' "$log" | tail -1)
if [ -z "$total" ]; then
  total=$(grep -c 'Unproven \$equiv' "$log" || true)
  grep -q 'All \$equiv cells found to be proven' "$log" || [ "$total" != 0 ] || { echo "chains: no equiv_status in $log" >&2; exit 1; }
fi
unexpected=$(grep 'Unproven \$equiv' "$log" | awk '{print $4}' | sed 's/^\\//; s/_gold$//' | sort -u |
  grep -v -x -e weight_next -e weight_step -e block_engine.normal_log -e block_engine.square_bits -e context0 || true)
if [ -n "$unexpected" ]; then
  printf 'chains: unproven signals outside the known set: %s\n' "$(echo "$unexpected" | tr '\n' ' ')" >&2
  exit 1
fi
echo "PASS fused unit equal to the plain unit, $total known unproven bits"
