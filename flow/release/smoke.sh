#!/usr/bin/env bash
set -uo pipefail

out=build/release/smoke
netlist_sim=build/release/netlist/obj/Vnetlist_smoke_tb
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.seconds "$out"/options.txt build/release/smoke.md
if [ ! -x "$netlist_sim" ]; then
  echo "problem: $netlist_sim is missing"
  exit 1
fi

# LINK STIMULUS
# One link with data in two-slot frames from the model's channel, so the netlist acquires and locks it
# and sends datagrams. The model's receiver gives the datagrams that the payloads must equal.
scenario=tests/cases/release_link.txt
make -C model ../build/model/fsic_channel ../build/model/fsic_receiver > "$out/model_build.log" 2>&1 \
  || { tail -20 "$out/model_build.log"; echo "problem: the model did not build"; exit 1; }
rm -rf "$out/channel" "$out/model"
build/model/fsic_channel --scenario $scenario --out "$out/channel" --no-lanes > "$out/channel.log" \
  && build/model/fsic_receiver --scenario $scenario --receiver units --out "$out/model" > "$out/receiver.log" \
  || { echo "problem: the model did not write the link stimulus"; exit 1; }
adc_samples=$(python3 flow/release/composite_hex.py "$out/channel/composite.txt" "$out/link_adc.hex") \
  || { echo "problem: the link stimulus was not converted"; exit 1; }

# The harness waits for two datagrams, and sends an ARP request and reads a PHY register over MDIO on the way.
# Both runs end the power-on PHY reset 10 us after reset_n, ahead of the ARP request, because the MAC sends
# nothing before.
options="+run_us=112 +snapshot_words=8 +adc=$out/link_adc.hex +adc_samples=$adc_samples +datagrams=2 +traffic_us=8000
         +arp_us=20 +mdio=1 +phy_release_us=10"
echo $options > "$out/options.txt"

# NETLIST IN VERILATOR
# The netlist model is built by release-netlist, so its run starts while the RTL is compiled.
netlist_start=$(date +%s)
( "$netlist_sim" $options > "$out/netlist_run.log" 2>&1
  echo "$(( $(date +%s) - netlist_start ))" > "$out/netlist_run.seconds" ) &
netlist_pid=$!

# RTL IN VERILATOR
rtl_start=$(date +%s)
flow/release/build_rtl_sim.sh "$out/rtl_obj" > "$out/rtl_build.log" 2>&1 \
  || { tail -20 "$out/rtl_build.log"; echo "problem: the RTL smoke build failed"; kill $netlist_pid; exit 1; }
rtl_built=$(date +%s)
"$out/rtl_obj/Vnetlist_smoke_tb" $options > "$out/rtl_run.log" 2>&1
rtl_done=$(date +%s)
wait $netlist_pid
timing="RTL build $(( rtl_built - rtl_start )) s, RTL run $(( rtl_done - rtl_built )) s, netlist run $(cat "$out/netlist_run.seconds" 2>/dev/null || echo unknown) s"

# COMPARISON
python3 flow/release/compare_smoke.py "$out/rtl_run.log" "$out/netlist_run.log" \
  --require "^FRAME .* ethertype 0800, TX_ER 0$" --require "^FRAME .* ethertype 0806, TX_ER 0$" --require "^READ 0401 " \
  --model-datagrams "$out/model/datagrams.txt" > build/release/smoke.md
status=$?
echo "$timing" >> build/release/smoke.md
cat build/release/smoke.md
exit $status
