HANDOFF := build/handoff
HANDOFF_SIGNOFF := build/signoff
HANDOFF_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/build/flow FLOW_THREADS=2

.PHONY: handoff handoff-vmb_channel handoff-vmb_top exceptions-count crossing-slack crossing-slack-table \
  crossing-slack-cases

handoff: handoff-vmb_channel handoff-vmb_top

# HAND-OFF VIEWS
# Each level's views come from its routed database through the flow's own stages, so make rebuilds only what is
# older than the committed files. The parasitics are the sign-off run's when it ran on this database. The crossing
# reports are taken whatever their verdict, which the manifest gives.
HANDOFF_CHANNEL_INPUTS := flow constraints/vmb_channel.func.sdc constraints/vmb_channel.shift.sdc \
  constraints/vmb_channel.electrical.sdc constraints/vmb_channel.views.sdc $(FLOW_CHANNEL_RTL)
HANDOFF_TOP_INPUTS := flow constraints rtl
HANDOFF_REPORT_INPUTS := scripts/clock_report.tcl signoff

handoff-vmb_channel: $(FLOW_CHANNEL)/vmb_channel.gds $(FLOW_CHANNEL_FINAL_VIEWS) $(FLOW_CHANNEL_FINAL)/vmb_channel.v
	-@$(MAKE) --no-print-directory -k $(addprefix crossing-report-vmb_channel-,$(OWN_CORNERS))
	@$(HANDOFF_ENV) python3 scripts/handoff.py vmb_channel --flow $(FLOW_CHANNEL) \
	  --signoff $(HANDOFF_SIGNOFF)/vmb_channel --out $(HANDOFF)/vmb_channel --inputs $(HANDOFF_CHANNEL_INPUTS) \
	  $(foreach corner,$(OWN_CORNERS),--report $(OWN_CROSSING)/vmb_channel_$(corner).rpt \
	    "$(HANDOFF_CHANNEL_INPUTS) $(HANDOFF_REPORT_INPUTS)")

handoff-vmb_top: $(FLOW_TOP)/vmb_top.gds $(FLOW_TOP_FINAL_VIEWS)
	-@$(MAKE) --no-print-directory crossing-report
	@$(HANDOFF_ENV) python3 scripts/handoff.py vmb_top --flow $(FLOW_TOP) --signoff $(HANDOFF_SIGNOFF)/vmb_top \
	  --out $(HANDOFF)/vmb_top --inputs $(HANDOFF_TOP_INPUTS) \
	  --report $(OWN_CROSSING)/crossing_registers.rpt \
	  "$(HANDOFF_TOP_INPUTS) $(HANDOFF_REPORT_INPUTS) scripts/flat_timing.tcl scripts/crossing_summary.py"

# EXCEPTIONS
# Paths matched by each exception of each level and mode, counted on the level's routed database, or on another one
# named by HANDOFF_EXCEPTIONS_DB_LEVEL.
HANDOFF_EXCEPTIONS := build/own/exceptions
HANDOFF_EXCEPTIONS_DB_vmb_channel ?= $(FLOW_CHANNEL)/8_final.odb
HANDOFF_EXCEPTIONS_DB_vmb_top ?= $(FLOW_TOP)/8_final.odb

# $(call handoff_exceptions,LEVEL,MODE)
define handoff_exceptions
exceptions-count-$(1)-$(2):
	@mkdir -p $(HANDOFF_EXCEPTIONS)
	@$(HANDOFF_ENV) LEVEL=$(1) FLOW_INPUT=$(CURDIR)/$$(HANDOFF_EXCEPTIONS_DB_$(1)) EXCEPTIONS_MODE=$(2) \
	  EXCEPTIONS_SDC=constraints/$(1).$(2).sdc EXCEPTIONS_OUT=$(HANDOFF_EXCEPTIONS)/$(1)_$(2).txt \
	  $(OWN_OPENROAD) scripts/exceptions.tcl > $(HANDOFF_EXCEPTIONS)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_EXCEPTIONS)/$(1)_$(2).log; exit 1; }
	@grep '^exceptions' $(HANDOFF_EXCEPTIONS)/$(1)_$(2).log

.PHONY: exceptions-count-$(1)-$(2)
exceptions-count: exceptions-count-$(1)-$(2)
endef

$(foreach level,vmb_channel vmb_top,$(foreach mode,func shift,$(eval $(call handoff_exceptions,$(level),$(mode)))))

# SLACK BETWEEN RATIOS
# Flat timing of each path between ratios at SS and FF, on the same netlists and parasitics as the crossing report,
# and the table of the exceptions notes filled from it. A corner that has not run stays marked so in the table.
$(addprefix crossing-slack-,$(OWN_CORNERS)): crossing-slack-%:
	@mkdir -p $(HANDOFF_EXCEPTIONS)
	@rm -f $(HANDOFF_EXCEPTIONS)/crossing_slack_$*.txt
	@$(OWN_FLAT_ENV) FLOW_CORNER=$* FLAT_TOP_SPEF=$(OWN_SPEF_vmb_top_$*) FLAT_CHANNEL_SPEF=$(OWN_SPEF_vmb_channel_$*) \
	  SLACK_OUT=$(HANDOFF_EXCEPTIONS)/crossing_slack_$*.txt $(OWN_STA) scripts/crossing_slack.tcl \
	  > $(HANDOFF_EXCEPTIONS)/crossing_slack_$*.log 2>&1 || { tail -20 $(HANDOFF_EXCEPTIONS)/crossing_slack_$*.log; exit 1; }
	@grep '^crossing_slack' $(HANDOFF_EXCEPTIONS)/crossing_slack_$*.log

HANDOFF_SLACK_TABLE = python3 scripts/crossing_slack_table.py --doc doc/exceptions.rst \
  $(foreach corner,$(OWN_CORNERS),--report $(corner) $(HANDOFF_EXCEPTIONS)/crossing_slack_$(corner).txt)

crossing-slack: $(addprefix crossing-slack-,$(OWN_CORNERS))
	@$(HANDOFF_SLACK_TABLE)

crossing-slack-table:
	@$(HANDOFF_SLACK_TABLE)

# The crossing-register case has no path from a channel's half-rate registers to the top, nor from its quarter-rate
# registers to its half-rate ones, so those rows must fail.
HANDOFF_CASE_SLACK = $(OWN_ENV) FLOW_CORNER=SS FLAT_SDC=tests/cases/crossing_late_port.sdc \
  FLAT_TOP_NETLIST=tests/cases/crossing_late_port_top.v FLAT_CHANNEL_NETLIST=tests/cases/crossing_late_port_channel.v \
  FLAT_TOP_SPEF=tests/cases/flat_timing_clock_only.spef FLAT_CHANNEL_SPEF=tests/cases/flat_timing_clock_only.spef \
  SLACK_OUT=$(OWN_BUILD)/cases/crossing_slack_missing.txt $(OWN_STA) scripts/crossing_slack.tcl

crossing-slack-cases: | $(FLOW_LIBS)
	$(call own_expect_failure,$(HANDOFF_CASE_SLACK),crossing_slack_missing,16 path and check pairs matched no endpoint)

own-cases: crossing-slack-cases
