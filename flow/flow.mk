FLOW_DIR := flow
FLOW_BUILD := build/flow
FLOW_THREADS := 4
FLOW_THREADS_vmb_channel := 8
FLOW_THREADS_vmb_top := 12

# Each level runs at its own fixed thread count, so that its results repeat exactly. The channel runs alone, ahead of
# the top, and the top beside the channel's sign-off at three cores, on a machine of 15.
flow_threads = $(subst FLOW_THREADS=$(FLOW_THREADS) ,FLOW_THREADS=$(FLOW_THREADS_$(1)) ,$(subst -threads $(FLOW_THREADS) ,-threads $(FLOW_THREADS_$(1)) ,$(2)))
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_STAMP := $(FLOW_DIR)/stamp.sh
FLOW_RTL := $(wildcard rtl/*.sv)

FLOW_ENV = FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) RTL_DIR=$(CURDIR)/rtl \
  FLOW_THREADS=$(FLOW_THREADS)
FLOW_YOSYS = TMPDIR=/tmp $(FLOW_ENV) yosys -c
FLOW_OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_PYTHON = $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -python

.PHONY: flow flow-synth flow-channel flow-top flow-ci flow-ci-bad-case flow-views flow-image flow-clean FORCE

flow: flow-channel flow-top

# KIT LIBRARIES
# Run-time copies of the kit's Liberty for every corner, uncompressed.
FLOW_LIB_NAMES := $(notdir $(basename $(wildcard $(FLOW_KIT)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2[12]*.lib.gz))) \
  $(notdir $(wildcard $(FLOW_KIT)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SFT][SFT]_nldm_2*.lib)) fakeram_256x64.lib
FLOW_LIBS := $(addprefix $(FLOW_BUILD)/lib/,$(FLOW_LIB_NAMES))

$(FLOW_BUILD)/lib/%.lib: $(FLOW_KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(dir $@)
	@gunzip -c $< > $@.tmp && mv $@.tmp $@

$(FLOW_BUILD)/lib/%.lib: $(FLOW_KIT)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	@cp $< $@

# CONSTRAINTS
FLOW_SDC_vmb_channel ?= constraints/vmb_channel.func.sdc
FLOW_SDC_vmb_top ?= constraints/vmb_top.func.sdc
FLOW_SHIFT_SDC_vmb_channel ?= constraints/vmb_channel.shift.sdc
FLOW_SHIFT_SDC_vmb_top ?= constraints/vmb_top.shift.sdc
FLOW_VIEWS_SDC_vmb_channel ?= constraints/vmb_channel.views.sdc
FLOW_VIEWS_SDC_vmb_top ?= constraints/vmb_top.views.sdc
# Every stage of a level also counts the views of the levels below it that load.tcl reads, so that a new view reruns
# the stages that it could change.
FLOW_SETTINGS = $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(1).tcl $(FLOW_VIEWS_READ_$(1))

# STAGES
# Each stage is rerun when the content of its inputs changes: its stamp holds their hash and is rewritten only
# when that changes. Outputs are written under a temporary name and moved into place once the stage succeeds.
# A stage's log is named after its whole output (7_route.odb.log), because some outputs share a base name
# (final/vmb_channel.lef and final/vmb_channel.v).
# $(call flow_stage,LEVEL,OUTPUT,INPUT,RUNNER,SCRIPT,OTHER INPUTS)
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).stamp: $(3) $(6) FORCE
	@$(FLOW_STAMP) $$@ $(3) $(5) $(6) $(call FLOW_SETTINGS,$(1))

$(FLOW_BUILD)/$(1)/$(2): $(FLOW_BUILD)/$(1)/$(2).stamp | $(FLOW_LIBS)
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "flow: $(1) $(2)"
	@LEVEL=$(1) FLOW_INPUT=$(CURDIR)/$(firstword $(3)) FLOW_OUTPUT=$(CURDIR)/$$@.tmp FLOW_SDC=$(CURDIR)/$(FLOW_SDC_$(1)) \
	  FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_SHIFT_SDC_$(1)) FLOW_VIEWS_SDC=$(CURDIR)/$(FLOW_VIEWS_SDC_$(1)) FLOW_REPORTS=$(CURDIR)/$(FLOW_BUILD)/$(1)/reports \
	  $(call flow_threads,$(1),$(4)) $(5) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1)
	@mv $$@.tmp $$@

.PRECIOUS: $(FLOW_BUILD)/$(1)/$(2).stamp
endef

# SYNTHESIS
# The channel reads only the files of its own hierarchy, so that a change in the top's units leaves the hardened
# channel as it is. The top reads them all, since the parser elaborates the black box's submodules too. The kit's
# ICG takes the place of the behavioural clock gate at both levels.
FLOW_CHANNEL_RTL := $(addprefix rtl/,vmb_pkg.sv vmb_channel.sv vmb_clock_gen.sv vmb_gated_register.sv vmb_config_extract.sv vmb_crc32.sv \
  vmb_deframer.sv vmb_framer.sv vmb_link_control.sv vmb_request_port.sv vmb_rx_gearbox.sv vmb_rx_queue.sv vmb_sync.sv \
  vmb_tx_gearbox.sv vmb_tx_queue.sv)
FLOW_TOP_RTL := $(filter-out rtl/vmb_clock_gate.sv,$(FLOW_RTL))
FLOW_GATE_RTL := $(FLOW_DIR)/cells/vmb_clock_gate.sv

$(eval $(call flow_stage,vmb_channel,1_synth.v,$(FLOW_CHANNEL_RTL) $(FLOW_GATE_RTL),FLOW_SOURCES="$(FLOW_CHANNEL_RTL) $(FLOW_GATE_RTL)" $(FLOW_YOSYS),$(FLOW_DIR)/synth.tcl))
$(eval $(call flow_stage,vmb_top,1_synth.v,$(FLOW_TOP_RTL) $(FLOW_GATE_RTL),FLOW_SOURCES="$(FLOW_TOP_RTL) $(FLOW_GATE_RTL)" $(FLOW_YOSYS),$(FLOW_DIR)/synth.tcl))

# Cell counts by module, each including its submodules, before the scan swap.
flow-synth: $(FLOW_BUILD)/vmb_channel/1_synth.v $(FLOW_BUILD)/vmb_top/1_synth.v
	@for level in vmb_channel vmb_top; do \
	  awk '/=== design hierarchy ===/{f=1} f&&/Count including submodules/{n++} n==2{exit} f' \
	    $(FLOW_BUILD)/$$level/reports/synth_stat.txt; \
	done

# CHANNEL
FLOW_CHANNEL := $(FLOW_BUILD)/vmb_channel

$(eval $(call flow_stage,vmb_channel,2_scan.odb,$(FLOW_CHANNEL)/1_synth.v,$(FLOW_PYTHON),$(FLOW_DIR)/scan_replace.py))
$(eval $(call flow_stage,vmb_channel,3_floorplan.odb,$(FLOW_CHANNEL)/2_scan.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/floorplan_channel.tcl,$(FLOW_DIR)/pins.tcl))
$(eval $(call flow_stage,vmb_channel,4_pdn.odb,$(FLOW_CHANNEL)/3_floorplan.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/pdn_channel.tcl))
$(eval $(call flow_stage,vmb_channel,5_place.odb,$(FLOW_CHANNEL)/4_pdn.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/place.tcl,$(FLOW_DIR)/reports.tcl $(FLOW_DIR)/fanout_tree.tcl $(wildcard constraints/vmb_channel.*.sdc)))

# CHANNEL VIEWS FOR THE TOP
$(eval $(call flow_stage,vmb_channel,vmb_channel.lef,$(FLOW_CHANNEL)/5_place.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/abstract.tcl))
$(eval $(call flow_stage,vmb_channel,vmb_channel_ss.lib,$(FLOW_CHANNEL)/5_place.odb,FLOW_CORNER=SS $(FLOW_OPENROAD),$(FLOW_DIR)/timing_model.tcl,$(wildcard constraints/vmb_channel.*.sdc)))
$(eval $(call flow_stage,vmb_channel,vmb_channel_tt.lib,$(FLOW_CHANNEL)/5_place.odb,FLOW_CORNER=TT $(FLOW_OPENROAD),$(FLOW_DIR)/timing_model.tcl,$(wildcard constraints/vmb_channel.*.sdc)))
$(eval $(call flow_stage,vmb_channel,vmb_channel_ff.lib,$(FLOW_CHANNEL)/5_place.odb,FLOW_CORNER=FF $(FLOW_OPENROAD),$(FLOW_DIR)/timing_model.tcl,$(wildcard constraints/vmb_channel.*.sdc)))
FLOW_CHANNEL_VIEWS := $(addprefix $(FLOW_CHANNEL)/,vmb_channel.lef vmb_channel_ss.lib vmb_channel_tt.lib vmb_channel_ff.lib)

flow-channel: $(FLOW_CHANNEL)/5_place.odb
	@cat $(FLOW_CHANNEL)/reports/5_place_clocks.txt $(FLOW_CHANNEL)/reports/5_place_area.txt

flow-views: $(FLOW_CHANNEL_VIEWS)

# TOP
# The top reads the routed channel's abstract and timing views, so a new channel view reruns every top stage.
FLOW_TOP := $(FLOW_BUILD)/vmb_top
FLOW_CHANNEL_FINAL := $(FLOW_CHANNEL)/final
FLOW_CHANNEL_FINAL_VIEWS := $(addprefix $(FLOW_CHANNEL_FINAL)/,vmb_channel.lef vmb_channel_ss.lib vmb_channel_tt.lib vmb_channel_ff.lib)
FLOW_VIEWS_READ_vmb_top = $(FLOW_CHANNEL_FINAL_VIEWS)

$(eval $(call flow_stage,vmb_top,2_scan.odb,$(FLOW_TOP)/1_synth.v,$(FLOW_PYTHON),$(FLOW_DIR)/scan_replace.py,$(FLOW_CHANNEL_FINAL_VIEWS)))
$(eval $(call flow_stage,vmb_top,3_floorplan.odb,$(FLOW_TOP)/2_scan.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/floorplan_top.tcl,$(FLOW_DIR)/pins.tcl))
$(eval $(call flow_stage,vmb_top,4_pdn.odb,$(FLOW_TOP)/3_floorplan.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/pdn_top.tcl))
$(eval $(call flow_stage,vmb_top,5_place.odb,$(FLOW_TOP)/4_pdn.odb,$(FLOW_OPENROAD),$(FLOW_DIR)/place.tcl,$(FLOW_DIR)/reports.tcl $(FLOW_DIR)/fanout_tree.tcl $(FLOW_DIR)/bank_pull.tcl constraints/vmb_top.func.sdc constraints/vmb_top.electrical.sdc))

flow-top: $(FLOW_TOP)/5_place.odb
	@cat $(FLOW_TOP)/reports/5_place_clocks.txt $(FLOW_TOP)/reports/5_place_area.txt

# CI
# The channel through placement, then its placed database against each mode's constraints: an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin fails the target.
FLOW_CI_CHECK = LEVEL=vmb_channel FLOW_INPUT=$(CURDIR)/$(FLOW_CHANNEL)/5_place.odb $(FLOW_OPENROAD) $(FLOW_DIR)/ci_checks.tcl

flow-ci: $(FLOW_CHANNEL)/5_place.odb
	@FLOW_MODE=func FLOW_SDC=$(CURDIR)/$(FLOW_SDC_vmb_channel) $(FLOW_CI_CHECK) > $(FLOW_CHANNEL)/logs/ci_func.log 2>&1 \
	  || (grep -E "^(FAIL|ci:|Error)" $(FLOW_CHANNEL)/logs/ci_func.log; exit 1)
	@grep "^ci:" $(FLOW_CHANNEL)/logs/ci_func.log
	@FLOW_MODE=shift FLOW_SDC=$(CURDIR)/$(FLOW_SHIFT_SDC_vmb_channel) $(FLOW_CI_CHECK) > $(FLOW_CHANNEL)/logs/ci_shift.log 2>&1 \
	  || (grep -E "^(FAIL|ci:|Error)" $(FLOW_CHANNEL)/logs/ci_shift.log; exit 1)
	@grep "^ci:" $(FLOW_CHANNEL)/logs/ci_shift.log

# The same check on constraints with a port that does not exist must fail, and name that port.
flow-ci-bad-case: $(FLOW_CHANNEL)/5_place.odb
	@! FLOW_MODE=func FLOW_SDC=$(CURDIR)/tests/cases/flow_ci_unmatched_port.sdc $(FLOW_CI_CHECK) > $(FLOW_CHANNEL)/logs/ci_bad_case.log 2>&1
	@grep "^FAIL sdc: get_ports phy_tx_ready matches nothing" $(FLOW_CHANNEL)/logs/ci_bad_case.log

# LAYOUT PICTURES
# A small PNG of each routed level for runs/, its cells coloured by unit with a legend, drawn in KLayout.
runs/%.png: $(FLOW_BUILD)/%/8_final.odb $(FLOW_DIR)/image_boxes.tcl $(FLOW_DIR)/image.py
	@LEVEL=$* FLOW_INPUT=$(CURDIR)/$< FLOW_OUTPUT=$(CURDIR)/$(FLOW_BUILD)/$*/image_boxes.tsv $(FLOW_OPENROAD) \
	  $(FLOW_DIR)/image_boxes.tcl > $(FLOW_BUILD)/$*/logs/image.log 2>&1
	@$(PYTHON_EXE) $(FLOW_DIR)/image.py $(FLOW_BUILD)/$*/image_boxes.tsv $@

flow-image: runs/vmb_channel.png runs/vmb_top.png

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:
