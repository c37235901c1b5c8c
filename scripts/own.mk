OWN_BUILD := build/scripts
OWN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELL_MODELS = $(wildcard $(OWN_CELLS)/asap7sc7p5t_*_RVT_*.v) $(OWN_CELLS)/empty.v
OWN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/vmb_top.json'))['files']))")

# Inputs are not prerequisites, so that a measurement never starts the flow; a missing input fails the script.
# Synthesized netlists for the early gate-level run; reset-sim-final reads the final ones.
OWN_CHANNEL_NETLIST ?= build/flow/vmb_channel/1_synth.v
OWN_TOP_NETLIST ?= build/flow/vmb_top/1_synth.v

.PHONY: own-checks own-signoff own-cases own-export reset-sim reset-sim-netlist reset-sim-final clock-report clock-report-flat \
  scan-sim scan-sim-vmb_channel scan-sim-vmb_top flat-timing

# own-checks runs in minutes on what exists now; own-signoff needs the final netlists, chain lists and parasitics.
own-checks: reset-sim reset-sim-netlist own-cases
own-signoff: reset-sim reset-sim-final scan-sim clock-report flat-timing own-cases check-utilization check-utilization-top \
  check-vt-final

# FOUR-STATE RESET SIMULATION
reset-sim:
	scripts/reset_sim/run.sh $(OWN_BUILD)/reset_sim/rtl scripts/reset_sim/fakeram_256x64.sv $(OWN_RTL)

reset-sim-netlist:
	scripts/reset_sim/run.sh $(OWN_BUILD)/reset_sim/netlist scripts/reset_sim/fakeram_256x64.sv rtl/vmb_pkg.sv \
	  $(OWN_CHANNEL_NETLIST) $(OWN_TOP_NETLIST) $(OWN_CELL_MODELS)

reset-sim-final:
	scripts/reset_sim/run.sh $(OWN_BUILD)/reset_sim/final scripts/reset_sim/fakeram_256x64.sv rtl/vmb_pkg.sv \
	  $(OWN_FINAL_NETLIST_vmb_channel) $(OWN_FINAL_NETLIST_vmb_top) $(OWN_CELL_MODELS)

# CLOCK REPORT
# One session a corner. A level is read from the routed database that signoff extracted, with the parasitics of
# that corner. With OWN_CLOCK_SPEF_LEVEL_CORNER empty, parasitics are estimated from placement instead.
OWN_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/build/flow FLOW_THREADS=2
OWN_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
OWN_SIGNOFF := build/signoff
OWN_CORNERS := SS FF
OWN_CLOCK_DB_vmb_channel ?= $(OWN_SIGNOFF)/vmb_channel/layout/final.odb
OWN_CLOCK_DB_vmb_top ?= $(OWN_SIGNOFF)/vmb_top/layout/final.odb
$(foreach level,vmb_channel vmb_top,$(foreach corner,$(OWN_CORNERS),\
  $(eval OWN_CLOCK_SPEF_$(level)_$(corner) ?= $$(OWN_SPEF_$(level)_$(corner)))))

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

# FINAL NETLISTS AND PARASITICS
# Each level's netlist and parasitics as signoff wrote them in its last whole run. The top's exist only once the
# top has been signed off as a whole; until then its targets stop on the missing file, or OWN_TOP_SOURCE=export
# takes the top from own-export's stand-ins and its clock report from the flow's database.
ifeq ($(OWN_TOP_SOURCE),export)
OWN_FINAL_NETLIST_vmb_top ?= $(OWN_BUILD)/export/vmb_top.v
$(foreach corner,$(OWN_CORNERS),$(eval OWN_SPEF_vmb_top_$(corner) ?= $(OWN_BUILD)/export/vmb_top.spef))
$(foreach corner,$(OWN_CORNERS),$(eval OWN_CLOCK_SPEF_vmb_top_$(corner) =))
OWN_CLOCK_DB_vmb_top = $(OWN_EXPORT_DB_vmb_top)
endif
$(foreach level,vmb_channel vmb_top,\
  $(eval OWN_FINAL_NETLIST_$(level) ?= $(OWN_SIGNOFF)/$(level)/layout/final.v)\
  $(foreach corner,$(OWN_CORNERS),$(eval OWN_SPEF_$(level)_$(corner) ?= $(OWN_SIGNOFF)/$(level)/parasitics/$(corner).spef)))

# Stand-ins written by own-export from the newest database of the flow, with parasitics estimated from placement
# and the clock wires on M5. Point OWN_FINAL_NETLIST_LEVEL and OWN_SPEF_LEVEL_CORNER at them to run ahead of signoff.
OWN_EXPORT_DB_vmb_channel ?= build/flow/vmb_channel/8_final.odb
OWN_EXPORT_DB_vmb_top ?= $(lastword build/flow/vmb_top/5_place.odb \
  $(wildcard $(addprefix build/flow/vmb_top/,6_cts.odb 7_route.odb 8_final.odb)))

own-export: own-export-vmb_channel own-export-vmb_top

own-export-%:
	@test -f $(OWN_EXPORT_DB_$*) || { echo "own-export: missing database $(OWN_EXPORT_DB_$*): FAIL"; exit 1; }
	@mkdir -p $(OWN_BUILD)/export
	@$(OWN_ENV) LEVEL=$* FLOW_INPUT=$(CURDIR)/$(OWN_EXPORT_DB_$*) FLOW_SDC=constraints/$*.func.sdc \
	  EXPORT_NETLIST=$(OWN_BUILD)/export/$*.v EXPORT_SPEF=$(OWN_BUILD)/export/$*.spef \
	  $(OWN_OPENROAD) scripts/flat_timing_export.tcl > $(OWN_BUILD)/export/$*.log 2>&1 \
	  || { tail -5 $(OWN_BUILD)/export/$*.log; exit 1; }
	@echo "own-export: $* from $(OWN_EXPORT_DB_$*)"

# SCAN SHIFT SIMULATION
OWN_SCAN_CHAINS_vmb_channel ?= build/flow/vmb_channel/scan_chains.txt
OWN_SCAN_CHAINS_vmb_top ?= build/flow/vmb_top/scan_chains.txt

scan-sim: scan-sim-vmb_channel scan-sim-vmb_top

scan-sim-vmb_channel:
	python3 scripts/scan_sim.py vmb_channel $(OWN_SCAN_CHAINS_vmb_channel) $(OWN_BUILD)/scan_sim/vmb_channel \
	  $(OWN_FINAL_NETLIST_vmb_channel)

# Chains 8 to 23 run through the channels. Each must agree with the channel's own list, and is built from it where
# the top's list leaves it out.
scan-sim-vmb_top:
	python3 scripts/scan_sim.py vmb_top $(OWN_SCAN_CHAINS_vmb_top) $(OWN_BUILD)/scan_sim/vmb_top \
	  $(OWN_FINAL_NETLIST_vmb_top) $(OWN_FINAL_NETLIST_vmb_channel) --channel-chains $(OWN_SCAN_CHAINS_vmb_channel)

# FLAT TIMING AND THE FLAT CLOCK REPORT
# The top's netlist with the four channel instances linked in, in one sta session a mode and corner.
OWN_STA := sta -no_init -no_splash -threads 2 -exit
OWN_FLAT_ENV = $(OWN_ENV) FLAT_TOP_NETLIST=$(OWN_FINAL_NETLIST_vmb_top) FLAT_CHANNEL_NETLIST=$(OWN_FINAL_NETLIST_vmb_channel)

# $(call own_flat_run,TARGET,CORNER,SCRIPT,ENVIRONMENT,LOG)
define own_flat_run
$(1):
	@mkdir -p $(OWN_BUILD)/flat
	@$(OWN_FLAT_ENV) FLOW_CORNER=$(2) FLAT_TOP_SPEF=$$(OWN_SPEF_vmb_top_$(2)) \
	  FLAT_CHANNEL_SPEF=$$(OWN_SPEF_vmb_channel_$(2)) $(4) $(OWN_STA) $(3) > $(OWN_BUILD)/flat/$(5).log 2>&1; \
	  status=$$$$?; grep -E '^(flat_timing|clock_report)' $(OWN_BUILD)/flat/$(5).log || tail -20 $(OWN_BUILD)/flat/$(5).log; \
	  exit $$$$status

.PHONY: $(1)
endef

own_flat_timing_env = FLAT_MODE=$(1) FLAT_OUT=$(OWN_BUILD)/flat/timing_$(1)_$(2).rpt
own_flat_clock_env = REPORT_LEVEL=flat REPORT_SDC=constraints/vmb_top.func.sdc REPORT_OUT=$(OWN_BUILD)/flat/clock_$(1).rpt

$(foreach corner,$(OWN_CORNERS),$(foreach mode,func shift,$(eval $(call own_flat_run,flat-timing-$(mode)-$(corner),$(corner),scripts/flat_timing.tcl,$(call own_flat_timing_env,$(mode),$(corner)),timing_$(mode)_$(corner)))))
$(foreach corner,$(OWN_CORNERS),$(foreach mode,func shift,$(eval flat-timing: flat-timing-$(mode)-$(corner))))

$(foreach corner,$(OWN_CORNERS),$(eval $(call own_flat_run,clock-report-flat-$(corner),$(corner),scripts/clock_report.tcl,$(call own_flat_clock_env,$(corner)),clock_$(corner))))
$(foreach corner,$(OWN_CORNERS),$(eval clock-report-flat: clock-report-flat-$(corner)))
clock-report: clock-report-flat

# CROSSING REGISTERS
# The flat clock report at each corner, gathered by channel, path and corner into a hand-off report and the summary
# kept in runs/. The summary judges each corner's report itself, so a corner whose run fails still shows there.
OWN_CROSSING := build/own/crossing
OWN_CROSSING_CORNERS := $(addprefix crossing-report-,$(OWN_CORNERS))
OWN_CROSSING_SUMMARY ?= runs/crossing_registers.rst
OWN_CROSSING_SOURCE = $(OWN_FINAL_NETLIST_vmb_top) and $(OWN_FINAL_NETLIST_vmb_channel) with their SPEF

.PHONY: crossing-report crossing-cases $(OWN_CROSSING_CORNERS)

$(OWN_CROSSING_CORNERS): crossing-report-%:
	@mkdir -p $(OWN_CROSSING)
	@rm -f $(OWN_CROSSING)/flat_$*.rpt
	@$(OWN_FLAT_ENV) FLOW_CORNER=$* FLAT_TOP_SPEF=$(OWN_SPEF_vmb_top_$*) FLAT_CHANNEL_SPEF=$(OWN_SPEF_vmb_channel_$*) \
	  REPORT_LEVEL=flat REPORT_SDC=constraints/vmb_top.func.sdc REPORT_OUT=$(OWN_CROSSING)/flat_$*.rpt \
	  $(OWN_STA) scripts/clock_report.tcl > $(OWN_CROSSING)/flat_$*.log 2>&1; status=$$?; \
	  grep '^clock_report' $(OWN_CROSSING)/flat_$*.log || tail -20 $(OWN_CROSSING)/flat_$*.log; exit $$status

crossing-report:
	@rm -f $(OWN_CROSSING)/crossing_registers.rpt
	-@$(MAKE) --no-print-directory -k $(OWN_CROSSING_CORNERS)
	@python3 scripts/crossing_summary.py $(foreach corner,$(OWN_CORNERS),--report $(corner) $(OWN_CROSSING)/flat_$(corner).rpt) \
	  --out $(OWN_CROSSING)/crossing_registers.rpt --summary $(OWN_CROSSING_SUMMARY) --source "$(OWN_CROSSING_SOURCE)"

# The channel's own report for its hand-off, from the routed database that signoff extracted.
OWN_CROSSING_CHANNEL := $(addprefix crossing-report-vmb_channel-,$(OWN_CORNERS))
.PHONY: $(OWN_CROSSING_CHANNEL)

$(OWN_CROSSING_CHANNEL): crossing-report-vmb_channel-%:
	@mkdir -p $(OWN_CROSSING)
	@rm -f $(OWN_CROSSING)/vmb_channel_$*.rpt
	@$(OWN_ENV) FLOW_CORNER=$* REPORT_LEVEL=vmb_channel REPORT_INPUT=$(CURDIR)/$(OWN_CLOCK_DB_vmb_channel) \
	  REPORT_SPEF=$(OWN_CLOCK_SPEF_vmb_channel_$*) REPORT_SDC=constraints/vmb_channel.func.sdc \
	  REPORT_OUT=$(OWN_CROSSING)/vmb_channel_$*.rpt $(OWN_OPENROAD) scripts/clock_report.tcl \
	  > $(OWN_CROSSING)/vmb_channel_$*.log 2>&1; status=$$?; \
	  grep '^clock_report' $(OWN_CROSSING)/vmb_channel_$*.log || tail -20 $(OWN_CROSSING)/vmb_channel_$*.log; exit $$status

# Channel 2's port register in the top is clocked 208 ps late at SS and 116 ps at FF, so the port crossing of that
# channel alone must fail, in the clock report and in the summary.
own_crossing_case = $(OWN_ENV) FLOW_CORNER=$(1) REPORT_LEVEL=flat REPORT_SDC=tests/cases/crossing_late_port.sdc \
  FLAT_TOP_NETLIST=tests/cases/crossing_late_port_top.v FLAT_CHANNEL_NETLIST=tests/cases/crossing_late_port_channel.v \
  FLAT_TOP_SPEF=tests/cases/flat_timing_clock_only.spef FLAT_CHANNEL_SPEF=tests/cases/flat_timing_clock_only.spef \
  REPORT_OUT=$(OWN_BUILD)/cases/crossing_late_port_$(1).rpt $(OWN_STA) scripts/clock_report.tcl
OWN_CASE_CROSSING_SUMMARY = python3 scripts/crossing_summary.py \
  --report SS $(OWN_BUILD)/cases/crossing_late_port_SS.rpt --report FF $(OWN_BUILD)/cases/crossing_late_port_FF.rpt \
  --out $(OWN_BUILD)/cases/crossing_late_port.rpt --summary $(OWN_BUILD)/cases/crossing_late_port.rst \
  --source tests/cases/crossing_late_port_top.v

crossing-cases: | $(FLOW_LIBS)
	$(call own_expect_failure,$(call own_crossing_case,SS),crossing_late_port_SS,u_channel2 port core to half: 1 of 1 pairs differ by more than 100 ps)
	$(call own_expect_failure,$(call own_crossing_case,FF),crossing_late_port_FF,u_channel2 port core to half: 1 of 1 pairs differ by more than 100 ps)
	$(call own_expect_failure,$(OWN_CASE_CROSSING_SUMMARY),crossing_summary_late_port,FF: u_channel2 port core to half: worst difference -107.3 ps)

own-cases: crossing-cases

# BAD INPUTS
# Each case must make its script exit with 1 and print the stated line; a pass or any other failure stops the target.
define own_expect_failure
	@mkdir -p $(OWN_BUILD)/cases
	@$(1) > $(OWN_BUILD)/cases/$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(3)' $(OWN_BUILD)/cases/$(2).log; then \
	  cat $(OWN_BUILD)/cases/$(2).log; echo "case $(2): exit $$status, expected 1 with '$(3)'"; exit 1; \
	fi; echo "case $(2): fails as expected: $(3)"
endef

own_comma := ,
OWN_CASE_SCAN = python3 scripts/scan_sim.py vmb_channel tests/cases/scan_sim_broken_chain.txt \
  $(OWN_BUILD)/cases/scan_sim_broken_chain tests/cases/scan_sim_broken_chain.v
OWN_CASE_SCAN_LINE = scan_in[2] -> scan_out[2]: listed length 3$(own_comma) inverted 1$(own_comma) the output fits length 2

OWN_CASE_SCAN_TOP = python3 scripts/scan_sim.py vmb_top tests/cases/scan_sim_top_crossed.txt \
  $(OWN_BUILD)/cases/scan_sim_top_crossed tests/cases/scan_sim_top_crossed.v \
  --channel-chains tests/cases/scan_sim_top_channel.txt
OWN_CASE_SCAN_TOP_LINE = scan_in[13] reaches u_channel1/scan_in[2]$(own_comma) expected u_channel1/scan_in[1]

OWN_CASE_FLAT = $(OWN_ENV) FLOW_CORNER=SS FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing_long_path.sdc \
  FLAT_TOP_NETLIST=tests/cases/flat_timing_long_path_top.v FLAT_CHANNEL_NETLIST=tests/cases/flat_timing_long_path_channel.v \
  FLAT_TOP_SPEF=tests/cases/flat_timing_clock_only.spef FLAT_CHANNEL_SPEF=tests/cases/flat_timing_clock_only.spef \
  FLAT_OUT=$(OWN_BUILD)/cases/flat_timing_long_path.rpt $(OWN_STA) scripts/flat_timing.tcl

OWN_CASE_FLAT_RESET = $(OWN_ENV) FLOW_CORNER=SS FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing_reset_late.sdc \
  FLAT_TOP_NETLIST=tests/cases/flat_timing_long_path_top.v FLAT_CHANNEL_NETLIST=tests/cases/flat_timing_long_path_channel.v \
  FLAT_TOP_SPEF=tests/cases/flat_timing_clock_only.spef FLAT_CHANNEL_SPEF=tests/cases/flat_timing_clock_only.spef \
  FLAT_OUT=$(OWN_BUILD)/cases/flat_timing_reset_late.rpt $(OWN_STA) scripts/flat_timing.tcl

own-cases: | $(FLOW_LIBS)
	$(call own_expect_failure,scripts/reset_sim/run.sh $(OWN_BUILD)/cases/reset_sim_unreset_ready rtl/vmb_pkg.sv \
	  tests/cases/reset_sim_unreset_ready.sv,reset_sim_unreset_ready,RESET SIM FAIL: lf_req_ready is x after reset)
	$(call own_expect_failure,scripts/reset_sim/run.sh $(OWN_BUILD)/cases/reset_sim_missing_file \
	  tests/cases/reset_sim_no_such_file.sv,reset_sim_missing_file,reset_sim: missing design file)
	$(call own_expect_failure,$(OWN_ENV) FLOW_CORNER=SS REPORT_LEVEL=vmb_channel \
	  REPORT_INPUT=$(CURDIR)/tests/cases/clock_report_late_half.v REPORT_SDC=tests/cases/clock_report_late_half.sdc \
	  REPORT_OUT=$(OWN_BUILD)/cases/clock_report_late_half.rpt $(OWN_OPENROAD) \
	  scripts/clock_report.tcl,clock_report_late_half,1 of 1 crossing register pairs differ by more than 100 ps)
	$(call own_expect_failure,$(OWN_CASE_SCAN),scan_sim_broken_chain,$(OWN_CASE_SCAN_LINE))
	$(call own_expect_failure,$(OWN_CASE_SCAN_TOP),scan_sim_top_crossed,$(OWN_CASE_SCAN_TOP_LINE))
	$(call own_expect_failure,$(OWN_CASE_FLAT),flat_timing_long_path,over 1 endpoints of clk_half0: FAIL)
	$(call own_expect_failure,$(OWN_CASE_FLAT_RESET),flat_timing_reset_late,max delay to u_port_reg/D missed by)
