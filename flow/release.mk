RELEASE_OUT := build/release
RELEASE_GRADES ?= 7 8
RELEASE_SEEDS ?= $(shell cat flow/seed.txt) 2 3 4
RELEASE_STEP := flow/release/run_step.sh
RELEASE_CELLS := /usr/local/share/yosys/ecp5
RELEASE_NETLIST := $(RELEASE_OUT)/netlist/fusilier_flat.v
RELEASE_NETLIST_SIM := $(RELEASE_OUT)/netlist/obj/Vnetlist_smoke_tb
RELEASE_MODELS := tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v tb/netlist/EHXPLLL.v \
                  tb/sim_prims/IDDRX1F.sv tb/sim_prims/ODDRX1F.sv tb/sim_prims/DELAYF.sv tb/sim_prims/DCCA.sv

.PHONY: release release-checks release-synth release-netlist release-pnr $(foreach grade,$(RELEASE_GRADES),release-pnr-grade$(grade)) release-ports release-smoke release-fourstate \
        release-coverage release-rates release-summary release-smoke-evidence

# FULL-SIZE CHECKS, OUTSIDE CI
# Every step runs side by side with its own log and status file, and the summary fails on a missing status.
release:
	mkdir -p $(RELEASE_OUT)
	rm -f $(RELEASE_OUT)/*.status $(RELEASE_OUT)/*.md
	-$(MAKE) -f flow/release.mk -k -j 8 release-checks
	$(MAKE) -f flow/release.mk release-summary

release-checks: $(foreach grade,$(RELEASE_GRADES),release-pnr-grade$(grade)) release-ports release-smoke release-fourstate release-coverage release-rates

release-summary:
	python3 flow/release/summarize.py $(RELEASE_OUT) $(RELEASE_GRADES)

# SYNTHESIS AND GATE-LEVEL NETLIST
release-synth:
	$(RELEASE_STEP) synth 5400 $(MAKE) synth

# The netlist keeps every cell as an instance, and Verilator builds it with the cell models.
$(RELEASE_NETLIST_SIM): build/synth/fusilier.json flow/release/build_netlist_sim.sh tb/netlist/netlist_smoke_tb.sv \
                        $(RELEASE_MODELS)
	flow/release/build_netlist_sim.sh $< $(RELEASE_OUT)/netlist

release-netlist: release-synth
	$(RELEASE_STEP) netlist 3600 $(MAKE) -f flow/release.mk $(RELEASE_NETLIST_SIM) $(RELEASE_NETLIST)

# The pin check reads the port list of a flat netlist. The JSON carries empty boxes of the parameterized
# cells and the cells keep their specify blocks, so both are deleted first or flatten leaves those cells
# in place. The MDIO tristate gate has no model in the cell library and is mapped to an assignment.
$(RELEASE_NETLIST): build/synth/fusilier.json
	mkdir -p $(dir $@)
	yosys -q -l $(RELEASE_OUT)/netlist/yosys.log -p " \
	  read_json $<; \
	  delete =A:blackbox; \
	  techmap -map +/simcells.v t:\$$_TBUF_; \
	  read_verilog -I $(RELEASE_CELLS) $(RELEASE_CELLS)/common_sim.vh $(RELEASE_CELLS)/ccu2c_sim.vh; \
	  hierarchy -top fusilier_top; \
	  delete */t:\$$specify* */t:\$$specrule; \
	  proc; \
	  flatten -wb; \
	  rename -hide w:*.*; \
	  opt_clean; \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# PLACE AND ROUTE ON FOUR SEEDS OF EACH GRADE
# The step limit lies just above the 14,400 s that flow/pnr.sh gives each nextpnr run, so a seed that
# runs long under load ends by its own limit and is reported as such.
release-pnr: $(foreach grade,$(RELEASE_GRADES),release-pnr-grade$(grade))

$(foreach grade,$(RELEASE_GRADES),release-pnr-grade$(grade)): release-pnr-grade%: release-synth
	$(RELEASE_STEP) pnr-grade$* 15000 flow/release/pnr.sh $* $(RELEASE_SEEDS)

# PINS AND I/O STANDARDS
release-ports: release-netlist
	$(RELEASE_STEP) ports 1800 flow/release/ports.sh

# NETLIST SMOKE TEST AGAINST THE RTL
release-smoke: release-netlist
	$(RELEASE_STEP) smoke 7200 flow/release/smoke.sh

# A copy of the netlist with one LUT inverted must fail the comparison. It builds a second netlist model,
# so it is not part of the release target.
release-smoke-evidence:
	$(RELEASE_STEP) smoke-evidence 3600 flow/release/smoke_evidence.sh

# FOUR-STATE RUN IN ICARUS
# The netlist is kept at cell level with the project's four-state cell models, not the flat one above.
release-fourstate: release-synth
	$(RELEASE_STEP) fourstate 7200 flow/release/fourstate.sh

# LINE COVERAGE
release-coverage:
	$(RELEASE_STEP) coverage 7200 flow/release/coverage.sh

# FULL-LENGTH RATES
release-rates:
	$(RELEASE_STEP) rates 7200 flow/release/rates.sh
