#!/usr/bin/env bash
set -uo pipefail

out=build/release/fourstate
json=build/synth/fusilier.json
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/*.seconds "$out"/*.vh "$out"/*.hex "$out"/*.txt "$out"/fusilier_cells.v \
  build/release/fourstate.md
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

# PHY RESET COUNT END
# Every run forces the Q net of the count's terminal flip-flop 10 us after reset_n, as the RTL record run forces
# the RTL counter, because the MAC sends nothing while the PHY is held. Without that net no run can pass.
python3 flow/release/phy_reset_net.py netlist "$out/fusilier_cells.v" --out "$out/phy_reset_net.vh" \
  > "$out/phy_reset_net.log" 2>&1
phy_net_status=$?
cat "$out/phy_reset_net.log"
if [ $phy_net_status -ne 0 ]; then
  echo "problem: the PHY reset count net was not found in the netlist, so the MAC would stay held"
  exit 1
fi
phy_release="+phy_release_us=10"

status=0

# LINK LAYER SYMBOL NETS
# The replay forces every bit of the pass-3 symbol streams that reaches a register of the link layer. A
# missing net fails the datagram check, and the other checks still run on an include that forces nothing.
if python3 flow/release/symbol_record.py nets "$out/fusilier_cells.v" --out "$out/symbol_nets.vh" \
     > "$out/symbol_nets.log" 2>&1; then
  symbol_nets=1
else
  symbol_nets=0
  printf "wire link_layer_reset = 1'b1;\ntask force_symbols;\n  begin\n  end\nendtask\n" > "$out/symbol_nets.vh"
  echo "problem: the link layer symbol nets were not found in the netlist"
  status=1
fi
cat "$out/symbol_nets.log"

# RTL SYMBOL RECORD
# The RTL runs the smoke test's link case to its first datagram and writes the link layer's symbol inputs
# on every dsp cycle. Built in the background, beside the Icarus build and the first runs.
record=$out/record
rm -rf "$record"
mkdir -p "$record"
(
  scenario=tests/cases/release_link.txt
  make -C model ../build/model/fsic_channel > "$record/model_build.log" 2>&1 \
    && build/model/fsic_channel --scenario $scenario --out "$record/channel" --no-lanes > "$record/channel.log" \
    && adc_samples=$(python3 flow/release/composite_hex.py "$record/channel/composite.txt" "$record/link_adc.hex") \
    || { echo "problem: the model did not write the link stimulus"; exit 1; }
  start=$(date +%s)
  flow/release/build_rtl_sim.sh "$record/rtl_obj" -DSYMBOL_RECORD > "$record/rtl_build.log" 2>&1 \
    || { tail -20 "$record/rtl_build.log"; echo "problem: the RTL record build failed"; exit 1; }
  built=$(date +%s)
  "$record/rtl_obj/Vnetlist_smoke_tb" +run_us=112 +snapshot_words=8 +adc="$record/link_adc.hex" +adc_samples=$adc_samples \
    +datagrams=1 +traffic_us=8000 +arp_us=20 +mdio=1 $phy_release +symbol_record="$record/symbols_rtl.txt" \
    > "$record/rtl_run.log" 2>&1
  echo "RTL record: build $(( built - start )) s, run $(( $(date +%s) - built )) s"
  grep -q "^RESULT PASS" "$record/rtl_run.log" || { echo "problem: the RTL record run did not pass"; exit 1; }
  python3 flow/release/symbol_record.py window "$record/symbols_rtl.txt" "$record/rtl_run.log" \
    --out "$out/symbols.hex" --expected "$out/expected_datagram.txt" --settings "$out/window.txt" \
    || { echo "problem: no symbol window was found in the RTL record"; exit 1; }
) > "$out/record.log" 2>&1 &
record_pid=$!

# ICARUS BUILD
# An unknown cell type is an elaboration error here, so no cell can fall back to an empty box.
start=$(date +%s)
iverilog -g2012 -o "$out/fourstate.vvp" -I "$out" -s netlist_smoke_tb -s fourstate_monitor -s symbol_replay \
  "$out/phy_reset_net.vh" tb/netlist/netlist_smoke_tb.sv tb/fourstate/fourstate_monitor.sv tb/fourstate/symbol_replay.sv \
  tb/fourstate/cells_fourstate.v tb/fourstate/DP16KD.v \
  tb/netlist/MULT18X18D.v tb/netlist/EHXPLLL.v tb/sim_prims/DELAYF.sv tb/sim_prims/DCCA.sv \
  "$out/fusilier_cells.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "problem: the Icarus build failed"; kill $record_pid; exit 1; }
echo "Icarus build: $(( $(date +%s) - start )) s"

# Each run writes its log and, beside it, its wall time in seconds.
simulate() {
  local name=$1
  shift
  local start=$(date +%s)
  vvp -n "$out/fourstate.vvp" "$@" > "$out/$name.log" 2>&1
  echo "$(( $(date +%s) - start ))" > "$out/$name.seconds"
}

# FORCED-X AND MAIN RUNS
# Both run one after the other, beside the two datagram runs below, so that four simulators run at most.
run_us=130
( simulate forced +short=1 +force_x=1 $phy_release
  simulate run +run_us=$run_us +arp_us=20 +mdio=1 $phy_release ) &

# DATAGRAM RUNS
# The ADC carries one constant word, which keeps the capture aligned on FCO. The demodulators' symbol
# outputs are overridden, and the simulator speed is set by the dsp clock, not by the data.
wait $record_pid
record_status=$?
cat "$out/record.log"
datagram=0
if [ $record_status -eq 0 ] && [ $symbol_nets -eq 1 ] && [ -f "$out/window.txt" ]; then
  records=$(sed -n 's/^records=//p' "$out/window.txt")
  unknown_record=$(sed -n 's/^unknown_record=//p' "$out/window.txt")
  unknown_bit=$(sed -n 's/^unknown_bit=//p' "$out/window.txt")
  window_us=$(sed -n 's/^window_us=//p' "$out/window.txt")
  datagram_run_us=$(awk -v start="$run_us" -v window="$window_us" 'BEGIN { printf "%d", start + window }')
  echo 000000 > "$out/quiet_adc.hex"
  datagram_options="+adc=$out/quiet_adc.hex +adc_samples=1 +run_us=$datagram_run_us +symbols=$out/symbols.hex
                    +symbol_records=$records $phy_release"
  simulate datagram $datagram_options &
  simulate datagram_x $datagram_options +symbol_x_record=$unknown_record +symbol_x_bit=$unknown_bit &
  datagram=1
else
  echo "problem: no symbol record for the datagram run"
  status=1
fi
wait

# THE CHECK MUST SEE A FORCED X
# IRQ_N and RGMII_TX_CTL are forced at the pins. MOSI is forced during a SCRATCH write, and its X
# must come back on SPI_MISO through the netlist.
if grep -q "^FAIL irq_n is" "$out/forced.log" && grep -q "^FAIL rgmii_tx_ctl is" "$out/forced.log" \
   && grep -q "^FAIL spi_miso is" "$out/forced.log" && grep -q "^RESULT FAIL" "$out/forced.log"; then
  echo "self-test: X forced on irq_n, on rgmii_tx_ctl and through spi_mosi is reported"
else
  echo "problem: a forced X was not reported, so the check proves nothing"
  status=1
fi
echo "Icarus forced-X run: $(cat "$out/forced.seconds" 2>/dev/null || echo unknown) s"

# RUN PAST THE RELEASE OF CAPTURE AND DSP
# An ARP request at 20 us brings a reply frame onto TXD and TX_CTL, and a PHY register is read over MDIO.
run_seconds=$(cat "$out/run.seconds" 2>/dev/null || echo unknown)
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

# DATAGRAM ON THE PINS
# The first datagram must equal the RTL's byte for byte from the preamble through the FCS. The comparison
# must also reject a copy of the log with one payload byte changed.
datagram_seconds=unknown
if [ $datagram -eq 1 ]; then
  datagram_seconds=$(cat "$out/datagram.seconds" 2>/dev/null || echo unknown)
  grep -E "^(RELEASE|REPLAY|FRAME|FAIL|RESULT|FOURSTATE)" "$out/datagram.log"
  echo "Icarus datagram run: $datagram_seconds s"
  if ! grep -q "^RESULT PASS" "$out/datagram.log" || grep -q "^FAIL" "$out/datagram.log" \
     || ! grep -q "^REPLAY ended at" "$out/datagram.log"; then
    echo "problem: the datagram run did not pass"
    status=1
  fi
  if ! grep -q "^FOURSTATE [1-9][0-9]* ctrl and [1-9][0-9]* eth_tx edges checked, 0 unknown" "$out/datagram.log" \
     || ! grep -q "^FOURSTATE [1-9][0-9]* eth_tx edges checked with TX_CTL high$" "$out/datagram.log"; then
    echo "problem: the monitor saw an unknown output or no frame in the datagram run"
    status=1
  fi
  if ! grep -q "^FRAME [0-9]* at [0-9]* ns, [0-9]* bytes, ethertype 0800, TX_ER 0$" "$out/datagram.log" \
     || ! python3 flow/release/symbol_record.py compare "$out/expected_datagram.txt" "$out/datagram.log"; then
    echo "problem: no datagram equal to the RTL's reached RGMII_TXD and RGMII_TX_CTL"
    status=1
  fi
  awk '/^RGMII [0-9]+ 64 / && !done { $4 = "ff" substr($4, 3); done = 1 } { print }' "$out/datagram.log" \
    > "$out/datagram_changed.log"
  if python3 flow/release/symbol_record.py compare "$out/expected_datagram.txt" "$out/datagram_changed.log" \
       > "$out/compare_changed.log" 2>&1; then
    echo "problem: the datagram comparison passed a changed payload byte"
    status=1
  else
    echo "self-test: a changed payload byte is rejected ($(cat "$out/compare_changed.log"))"
  fi

  # An X on one payload symbol bit must leave on RGMII_TXD.
  if grep -q "^REPLAY record $unknown_record bit $unknown_bit set to X" "$out/datagram_x.log" \
     && grep -q "^FAIL rgmii_txd is" "$out/datagram_x.log" && grep -q "^RESULT FAIL" "$out/datagram_x.log"; then
    echo "self-test: X on bit $unknown_bit of symbol record $unknown_record is reported on rgmii_txd"
  else
    echo "problem: an X on a payload symbol did not reach RGMII_TXD, so the datagram check proves nothing"
    status=1
  fi
  echo "Icarus datagram self-test run: $(cat "$out/datagram_x.seconds" 2>/dev/null || echo unknown) s"
fi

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
  echo
  echo "Datagram run ($datagram_seconds s), the RTL's pass-3 symbol records forced onto the link layer inputs:"
  echo
  echo '```'
  cat "$out/symbol_nets.log"
  grep -E "^(window|frame of|RTL datagram|unknown symbol|RTL record)" "$out/record.log"
  grep -E "^(RELEASE|REPLAY|FRAME|FAIL|RESULT|FOURSTATE)" "$out/datagram.log" 2>/dev/null
  python3 flow/release/symbol_record.py compare "$out/expected_datagram.txt" "$out/datagram.log" 2>&1
  echo '```'
  echo
  echo "Self-test with one payload symbol bit of the record set to X:"
  echo
  echo '```'
  grep -E "^REPLAY record" "$out/datagram_x.log" 2>/dev/null
  grep -m 1 "^FAIL rgmii_txd" "$out/datagram_x.log" 2>/dev/null
  grep -E "^(RESULT|FOURSTATE)" "$out/datagram_x.log" 2>/dev/null
  echo '```'
} > build/release/fourstate.md
exit $status
