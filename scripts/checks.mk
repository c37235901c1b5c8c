CHECKS_BUILD := build/checks
comma := ,
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit -python
CHECKS_CHANNEL := build/flow/vmb_channel
CHECKS_TOP := build/flow/vmb_top
CHECKS_SIGNOFF := build/signoff_ci

.PHONY: checks-ci check-targets check-targets-top check-targets-final check-targets-final-top check-utilization check-utilization-top \
  check-vt check-vt-final check-cases \
  signoff-ci signoff-early signoff-early-channel signoff-early-top

checks-ci: signoff-ci signoff-early check-targets check-vt check-cases

# SIGN-OFF IN CI
signoff-ci:
	@mkdir -p $(CHECKS_SIGNOFF)
	signoff run signoff/vmb_top.toml --only lock,design,bench,coverage,mutants --out $(CHECKS_SIGNOFF)/vmb_top

signoff-early: signoff-early-channel signoff-early-top

signoff-early-channel: $(CHECKS_CHANNEL)/5_place.odb
	signoff run signoff/vmb_channel.toml --early $<

signoff-early-top: $(CHECKS_TOP)/1_synth.v
	signoff run signoff/vmb_top.toml --early $<

# FLOORPLAN AND SCAN TARGETS
# The channel is held on its database with chains, which the flow stitches right after global placement, so CI runs
# that stage too (seconds at this size).
check-targets: $(CHECKS_CHANNEL)/5_1_scan.odb
	$(CHECKS_OPENROAD) scripts/check_targets.py vmb_channel $<

check-targets-top: $(CHECKS_TOP)/5_place.odb
	$(CHECKS_OPENROAD) scripts/check_targets.py vmb_top $<

# The routed databases are read where the flow left them, never rebuilt from here, and every item must pass on them.
CHECKS_FINAL_CHANNEL ?= $(CHECKS_CHANNEL)/8_final.odb
CHECKS_FINAL_TOP ?= $(CHECKS_TOP)/8_final.odb

check-targets-final:
	$(CHECKS_OPENROAD) scripts/check_targets.py vmb_channel $(CHECKS_FINAL_CHANNEL) --pending /dev/null

check-targets-final-top:
	$(CHECKS_OPENROAD) scripts/check_targets.py vmb_top $(CHECKS_FINAL_TOP) --pending /dev/null
	$(call expect_failure,$(CHECKS_OPENROAD) scripts/check_targets.py vmb_top $(CHECKS_FINAL_TOP) --settings tests/cases/targets_band_rows.tcl --checks keepouts --pending /dev/null,targets_band_rows,the band of 6 rows and one empty row being 1.890 um)

check-utilization: $(CHECKS_CHANNEL)/3_floorplan.odb
	$(CHECKS_OPENROAD) scripts/utilization.py vmb_channel $<

# The starting utilization is the specification's figure, so it is held on each level's floorplan.
check-utilization-top: $(CHECKS_TOP)/3_floorplan.odb
	$(CHECKS_OPENROAD) scripts/utilization.py vmb_top $<

check-vt-final:
	$(CHECKS_OPENROAD) scripts/vt_share.py $(CHECKS_FINAL_CHANNEL)
	$(CHECKS_OPENROAD) scripts/vt_share.py $(CHECKS_FINAL_TOP)

check-vt: $(CHECKS_CHANNEL)/1_synth.v $(CHECKS_CHANNEL)/5_place.odb
	python3 scripts/vt_share.py $(CHECKS_CHANNEL)/1_synth.v
	$(CHECKS_OPENROAD) scripts/vt_share.py $(CHECKS_CHANNEL)/5_place.odb

# BAD INPUTS
# Each case must make its script fail with the stated line; a pass or any other failure stops the target.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/cases
	@$(1) > $(CHECKS_BUILD)/cases/$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(3)' $(CHECKS_BUILD)/cases/$(2).log; then \
	  cat $(CHECKS_BUILD)/cases/$(2).log; echo "case $(2): exit $$status, expected 1 with '$(3)'"; exit 1; \
	fi; echo "case $(2): fails as expected: $(3)"
endef

check-cases:
	$(call expect_failure,$(CHECKS_OPENROAD) scripts/check_targets.py vmb_channel tests/cases/targets_pin_wrong_side.def --checks pins --pending /dev/null,targets_pin_wrong_side,phy_rx_data[0] on north$(comma) expected south)
	$(call expect_failure,$(CHECKS_OPENROAD) scripts/check_targets.py vmb_channel tests/cases/targets_chain_broken.def --checks scan --pending /dev/null,targets_chain_broken,scan_in[2]: 1 flops$(comma) then no scan input; expected scan_out[2])
	$(call expect_failure,$(CHECKS_OPENROAD) scripts/check_targets.py vmb_channel tests/cases/targets_wire_above_top.def --checks layers --pending /dev/null,targets_wire_above_top,nothing above M6 (2 routed nets): high_net on M7)
	$(call expect_failure,$(CHECKS_OPENROAD) scripts/utilization.py vmb_channel tests/cases/utilization_over.def,utilization_over,utilization vmb_channel: 90.0% against 61.0% to 63.0%: FAIL)
	$(call expect_failure,$(CHECKS_OPENROAD) scripts/utilization.py vmb_channel tests/cases/utilization_under.def,utilization_under,utilization vmb_channel: 60.0% against 61.0% to 63.0%: FAIL)
	$(call expect_failure,python3 scripts/vt_share.py tests/cases/vt_share_over.v,vt_share_over,SLVT share of 5 cells: 60.0% against at most 25%: FAIL)

