#!/usr/bin/env bash
set -uo pipefail

out=build/release/fourstate
json=build/synth/fusilier.json
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/fusilier_cells.v build/release/fourstate.md
if [ ! -f "$json" ]; then
  echo "problem: $json is missing"
  exit 1
fi

# CELL MODELS AGAINST THE REFERENCE MODELS
# Known values must give exactly what the Yosys ECP5 models and the smoke test's block RAM model give.
reference=$(yosys-config --datdir)/ecp5
iverilog -g2012 -DFOURSTATE_MODELS -o "$out/cells_own.vvp" -s cells_compare_tb \
  tb/fourstate/cells_compare_tb.v tb/fourstate/cells_fourstate.v tb/fourstate/DP16KD.v \
  && iverilog -g2012 -I "$reference" -o "$out/cells_reference.vvp" -s cells_compare_tb \
  tb/fourstate/cells_compare_tb.v "$reference/common_sim.vh" "$reference/ccu2c_sim.vh" tb/netlist/DP16KD.v \
  || { echo "problem: the cell comparison did not build"; exit 1; }
vvp -n "$out/cells_own.vvp" > "$out/cells_own.log" 2>&1
vvp -n "$out/cells_reference.vvp" > "$out/cells_reference.log" 2>&1
own_steps=$(grep -c "^STEP" "$out/cells_own.log")
if [ "$own_steps" -ne 4000 ] || ! grep -q "^RESULT PASS" "$out/cells_own.log" \
   || ! diff <(grep "^STEP" "$out/cells_own.log") <(grep "^STEP" "$out/cells_reference.log") > "$out/cells_diff.log"; then
  head -5 "$out/cells_diff.log"
  grep "^FAIL" "$out/cells_own.log"
  echo "problem: the four-state cell models differ from the reference models"
  exit 1
fi
echo "cell models: $own_steps output lines equal to the reference models, unknown-input cases pass"

# CELL-LEVEL NETLIST
# Cells stay instances of the four-state models. Splitting every internal net into single bits keeps
# the Icarus build linear, because it slows down sharply on vectors with thousands of taps.
yosys -q -l "$out/yosys.log" -p "
  read_json $json
  delete =A:blackbox
  hierarchy -top fusilier_top
  delete t:\$scopeinfo
  splitnets
  tee -q -o $out/cells.txt stat
  write_verilog -noattr $out/fusilier_cells.v
" || { echo "problem: the netlist was not written"; exit 1; }

# ICARUS BUILD
# An unknown cell type is an elaboration error here, so no cell can fall back to an empty box.
start=$(date +%s)
iverilog -g2012 -o "$out/fourstate.vvp" -s netlist_smoke_tb -s fourstate_monitor \
  tb/netlist/netlist_smoke_tb.sv tb/fourstate/fourstate_monitor.sv \
  tb/fourstate/cells_fourstate.v tb/fourstate/DP16KD.v \
  tb/netlist/MULT18X18D.v tb/netlist/EHXPLLL.v tb/sim_prims/DELAYF.sv tb/sim_prims/DCCA.sv \
  "$out/fusilier_cells.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "problem: the Icarus build failed"; exit 1; }
echo "Icarus build: $(( $(date +%s) - start )) s"
status=0

# THE CHECK MUST SEE A FORCED X
# IRQ_N and RGMII_TX_CTL are forced at the pins. MOSI is forced during a SCRATCH write, and its X
# must come back on SPI_MISO through the netlist.
vvp -n "$out/fourstate.vvp" +short=1 +force_x=1 > "$out/forced.log" 2>&1
if grep -q "^FAIL irq_n is" "$out/forced.log" && grep -q "^FAIL rgmii_tx_ctl is" "$out/forced.log" \
   && grep -q "^FAIL spi_miso is" "$out/forced.log" && grep -q "^RESULT FAIL" "$out/forced.log"; then
  echo "self-test: X forced on irq_n, on rgmii_tx_ctl and through spi_mosi is reported"
else
  echo "problem: a forced X was not reported, so the check proves nothing"
  status=1
fi

# RUN PAST THE RELEASE OF CAPTURE AND DSP
# An ARP request at 20 us brings a reply frame onto TXD and TX_CTL, and a PHY register is read over MDIO.
# No UDP datagram is reached, because a link is acquired only after about 5 ms.
run_us=130
start=$(date +%s)
vvp -n "$out/fourstate.vvp" +run_us=$run_us +arp_us=20 +mdio=1 > "$out/run.log" 2>&1
run_seconds=$(( $(date +%s) - start ))
grep -E "^(RELEASE|READ|WRITE|FRAME|FAIL|RESULT|FOURSTATE)" "$out/run.log"
echo "Icarus run, late reads from $run_us us: $run_seconds s"
if ! grep -q "^RESULT PASS" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
  echo "problem: the four-state run did not pass"
  status=1
fi
if ! grep -q "^FOURSTATE [1-9][0-9]* ctrl and [1-9][0-9]* eth_tx edges checked, 0 unknown" "$out/run.log"; then
  echo "problem: the monitor did not check both domains or saw an unknown output"
  status=1
fi
if ! grep -q "^FRAME 0 at [0-9]* ns, 72 bytes, ethertype 0806, TX_ER 0$" "$out/run.log" \
   || ! grep -q "^READ 0401 0000796d$" "$out/run.log" \
   || ! grep -q "^FOURSTATE [1-9][0-9]* eth_tx edges checked with TX_CTL high$" "$out/run.log"; then
  echo "problem: the ARP reply or the MDIO read is missing"
  status=1
fi
for domain in ctrl eth_tx eth_rx capture dsp; do
  if ! grep -q "^RELEASE $domain at" "$out/run.log"; then
    echo "problem: $domain was not released within $run_us us"
    status=1
  fi
done

{
  echo "## Four-state run"
  echo
  echo "Gate-level netlist at cell level in Icarus with the four-state cell models, from power-on to the late"
  echo "reads at $run_us us ($run_seconds s), every control output checked on its own domain's clock edges,"
  echo "with an ARP reply on RGMII and an MDIO read."
  echo
  echo '```'
  grep -E "^(RELEASE|READ|WRITE|FRAME|RGMII|FAIL|RESULT|FOURSTATE)" "$out/run.log"
  echo '```'
  echo
  echo "Self-test with irq_n, rgmii_tx_ctl and spi_mosi forced to X:"
  echo
  echo '```'
  grep -m 1 "^FAIL irq_n" "$out/forced.log"
  grep -m 1 "^FAIL rgmii_tx_ctl" "$out/forced.log"
  grep -m 1 "^FAIL spi_miso" "$out/forced.log"
  grep -m 1 "^READ 0002" "$out/forced.log"
  grep -E "^(RESULT|FOURSTATE)" "$out/forced.log"
  echo '```'
} > build/release/fourstate.md
exit $status
