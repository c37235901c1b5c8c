# PROOFS
FORMAL_BUILD := build/formal

.PHONY: proof proof-bad-case

proof:
	@mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(CURDIR)/$(FORMAL_BUILD)/clock_gen_phase clock_gen_phase.sby > /dev/null \
	  || (tail -5 $(CURDIR)/$(FORMAL_BUILD)/clock_gen_phase/logfile.txt; exit 1)
	@grep -q "DONE (PASS" $(FORMAL_BUILD)/clock_gen_phase/logfile.txt && echo "proof clock_gen_phase: pass"

# The forwarded clock moved one core cycle late must fail the proof.
proof-bad-case:
	@rm -rf $(FORMAL_BUILD)/bad && mkdir -p $(FORMAL_BUILD)/bad/rtl $(FORMAL_BUILD)/bad/formal
	cp rtl/vmb_clock_gate.sv rtl/vmb_clock_gen.sv $(FORMAL_BUILD)/bad/rtl/
	cp formal/clock_gen_phase.sv formal/clock_gen_phase.sby $(FORMAL_BUILD)/bad/formal/
	cd $(FORMAL_BUILD)/bad && patch -s -p1 < $(CURDIR)/tests/cases/clock_gen_phy_late.patch
	@cd $(FORMAL_BUILD)/bad/formal && if sby -f -d run clock_gen_phase.sby > /dev/null; then \
	  echo "case clock_gen_phy_late: the proof passed"; exit 1; fi; \
	grep -q "failed assertion" run/logfile.txt && echo "case clock_gen_phy_late: fails as expected"
