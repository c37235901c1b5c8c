OWN_BUILD := build/scripts
OWN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELL_MODELS = $(wildcard $(OWN_CELLS)/asap7sc7p5t_*_RVT_*.v) $(OWN_CELLS)/empty.v
OWN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/vmb_top.json'))['files']))")

# Netlists for the gate-level runs; the final ones replace these once routing lands.
OWN_CHANNEL_NETLIST ?= build/flow/vmb_channel/1_synth.v
OWN_TOP_NETLIST ?= build/flow/vmb_top/1_synth.v

.PHONY: own-checks own-cases reset-sim reset-sim-netlist

own-checks: reset-sim reset-sim-netlist own-cases

# FOUR-STATE RESET SIMULATION
reset-sim:
	scripts/reset_sim/run.sh $(OWN_BUILD)/reset_sim/rtl scripts/reset_sim/fakeram_256x64.sv $(OWN_RTL)

reset-sim-netlist: $(OWN_CHANNEL_NETLIST) $(OWN_TOP_NETLIST)
	scripts/reset_sim/run.sh $(OWN_BUILD)/reset_sim/netlist scripts/reset_sim/fakeram_256x64.sv rtl/vmb_pkg.sv \
	  $(OWN_CHANNEL_NETLIST) $(OWN_TOP_NETLIST) $(OWN_CELL_MODELS)

# BAD INPUTS
# Each case must make its script exit with 1 and print the stated line; a pass or any other failure stops the target.
define own_expect_failure
	@mkdir -p $(OWN_BUILD)/cases
	@$(1) > $(OWN_BUILD)/cases/$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(3)' $(OWN_BUILD)/cases/$(2).log; then \
	  cat $(OWN_BUILD)/cases/$(2).log; echo "case $(2): exit $$status, expected 1 with '$(3)'"; exit 1; \
	fi; echo "case $(2): fails as expected: $(3)"
endef

own-cases:
	$(call own_expect_failure,scripts/reset_sim/run.sh $(OWN_BUILD)/cases/reset_sim_unreset_ready rtl/vmb_pkg.sv \
	  tests/cases/reset_sim_unreset_ready.sv,reset_sim_unreset_ready,RESET SIM FAIL: lf_req_ready is x after reset)
	$(call own_expect_failure,scripts/reset_sim/run.sh $(OWN_BUILD)/cases/reset_sim_missing_file \
	  tests/cases/reset_sim_no_such_file.sv,reset_sim_missing_file,reset_sim: missing design file)
