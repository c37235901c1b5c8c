CHECKS_BUILD := build/checks
comma := ,
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit -python
CHECKS_CHANNEL := build/flow/vmb_channel
CHECKS_TOP := build/flow/vmb_top
CHECKS_SIGNOFF := build/signoff_ci

.PHONY: checks-ci check-targets check-targets-top check-utilization check-vt check-cases \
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
check-targets: $(CHECKS_CHANNEL)/5_place.odb
	$(CHECKS_OPENROAD) scripts/check_targets.py vmb_channel $<

check-targets-top: $(CHECKS_TOP)/5_place.odb
	$(CHECKS_OPENROAD) scripts/check_targets.py vmb_top $<

check-utilization: $(CHECKS_CHANNEL)/3_floorplan.odb
	$(CHECKS_OPENROAD) scripts/utilization.py vmb_channel $<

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
	$(call expect_failure,$(CHECKS_OPENROAD) scripts/utilization.py vmb_channel tests/cases/utilization_over.def,utilization_over,utilization vmb_channel: 90.0% against at most 63.0%: FAIL)
	$(call expect_failure,python3 scripts/vt_share.py tests/cases/vt_share_over.v,vt_share_over,SLVT share of 5 cells: 60.0% against at most 25%: FAIL)

