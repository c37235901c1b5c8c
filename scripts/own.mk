OWN_BUILD := build/scripts
OWN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELL_MODELS = $(wildcard $(OWN_CELLS)/asap7sc7p5t_*_RVT_*.v) $(OWN_CELLS)/empty.v
OWN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/vmb_top.json'))['files']))")

# Inputs are not prerequisites, so that a measurement never starts the flow; a missing input fails the script.
# Netlists for the gate-level runs; the final ones replace these once routing lands.
OWN_CHANNEL_NETLIST ?= build/flow/vmb_channel/1_synth.v
OWN_TOP_NETLIST ?= build/flow/vmb_top/1_synth.v

.PHONY: own-checks own-cases reset-sim reset-sim-netlist clock-report

own-checks: reset-sim reset-sim-netlist own-cases

# FOUR-STATE RESET SIMULATION
reset-sim:
	scripts/reset_sim/run.sh $(OWN_BUILD)/reset_sim/rtl scripts/reset_sim/fakeram_256x64.sv $(OWN_RTL)

reset-sim-netlist:
	scripts/reset_sim/run.sh $(OWN_BUILD)/reset_sim/netlist scripts/reset_sim/fakeram_256x64.sv rtl/vmb_pkg.sv \
	  $(OWN_CHANNEL_NETLIST) $(OWN_TOP_NETLIST) $(OWN_CELL_MODELS)

# CLOCK REPORT
# One session a corner. A level is read from its database after the clock tree, with parasitics from
# OWN_CLOCK_SPEF_LEVEL_CORNER when given (signoff's extraction), else estimated from placement.
OWN_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/build/flow FLOW_THREADS=2
OWN_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
OWN_CLOCK_DB_vmb_channel ?= build/flow/vmb_channel/6_cts.odb
OWN_CLOCK_DB_vmb_top ?= build/flow/vmb_top/6_cts.odb
OWN_CORNERS := SS FF

# $(call own_clock_report,LEVEL,CORNER)
define own_clock_report
clock-report-$(1)-$(2):
	@mkdir -p $(OWN_BUILD)/clock_report
	@$(OWN_ENV) FLOW_CORNER=$(2) REPORT_LEVEL=$(1) REPORT_INPUT=$(CURDIR)/$$(OWN_CLOCK_DB_$(1)) REPORT_SPEF=$$(OWN_CLOCK_SPEF_$(1)_$(2)) \
	  REPORT_SDC=constraints/$(1).func.sdc REPORT_OUT=$(OWN_BUILD)/clock_report/$(1)_$(2).rpt \
	  $(OWN_OPENROAD) scripts/clock_report.tcl > $(OWN_BUILD)/clock_report/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep '^clock_report' $(OWN_BUILD)/clock_report/$(1)_$(2).log || tail -20 $(OWN_BUILD)/clock_report/$(1)_$(2).log; \
	  exit $$$$status

.PHONY: clock-report-$(1)-$(2)
clock-report: clock-report-$(1)-$(2)
endef

$(foreach level,vmb_channel vmb_top,$(foreach corner,$(OWN_CORNERS),$(eval $(call own_clock_report,$(level),$(corner)))))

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
	$(call own_expect_failure,$(OWN_ENV) FLOW_CORNER=SS REPORT_LEVEL=vmb_channel \
	  REPORT_INPUT=$(CURDIR)/tests/cases/clock_report_late_half.v REPORT_SDC=tests/cases/clock_report_late_half.sdc \
	  REPORT_OUT=$(OWN_BUILD)/cases/clock_report_late_half.rpt $(OWN_OPENROAD) \
	  scripts/clock_report.tcl,clock_report_late_half,1 of 1 crossing register pairs differ by more than 100 ps)
