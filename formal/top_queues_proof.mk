# TOP QUEUES AND PIPELINE REGISTERS AGAINST RELEASE 1.0
# Each gated module of the top against release 1.0's, whose sources are kept in tests/fixtures/release_1_0 as they
# stand at the release commit. Every file is copied into one folder, so that a fault can be put into the copy.
TOP_QUEUES_BUILD   ?= build/formal/top_queues
TOP_QUEUES_MODULES := request_queue response_queue bank_pair
TOP_QUEUES_TASKS   := request_channel request_local response_channel response_local bank_pair
TOP_QUEUES_SOURCES := rtl/vmb_pkg.sv rtl/vmb_clock_gate.sv rtl/vmb_gated_register.sv rtl/vmb_sram.sv rtl/vmb_stamp_class.sv \
                      rtl/vmb_word_select.sv \
                      $(addprefix rtl/vmb_,$(addsuffix .sv,$(TOP_QUEUES_MODULES))) \
                      $(wildcard formal/top_queues_*.sv) formal/top_queues_sram.v formal/top_queues_equiv.sby

.PHONY: proof-top-queues proof-top-queues-bad-case

# $(call top_queues_source,DIR)
define top_queues_source
	rm -rf $(1) && mkdir -p $(1)
	cp $(TOP_QUEUES_SOURCES) $(1)/
	for module in $(TOP_QUEUES_MODULES); do \
	  cat tests/fixtures/release_1_0/vmb_$$module.sv | sed "s/^module vmb_$$module/module vmb_$${module}_release/" \
	    > $(1)/vmb_$${module}_release.sv; \
	done
endef

# Every task must end in PASS: a failed or undecided induction, or a cover not reached, fails the target.
proof-top-queues:
	$(call top_queues_source,$(TOP_QUEUES_BUILD)/src)
	@status=0; for task in $(TOP_QUEUES_TASKS) $(addsuffix _cover,$(TOP_QUEUES_TASKS)); do \
	  (cd $(TOP_QUEUES_BUILD)/src && sby -f -d ../$$task top_queues_equiv.sby $$task > /dev/null); \
	  if grep -q "DONE (PASS" $(TOP_QUEUES_BUILD)/$$task/logfile.txt; then echo "proof top_queues $$task: pass"; \
	  else echo "proof top_queues $$task: FAIL"; tail -5 $(TOP_QUEUES_BUILD)/$$task/logfile.txt; status=1; fi; \
	done; exit $$status

# A payload gate that opens on an occupied entry overwrites it, rsp_counted without its t4_fields_valid qualification
# repeats the last access in idle cycles, and a tag gate without the pop term loses a note at a full queue's pop.
# Every faulted copy must fail its proof.
proof-top-queues-bad-case:
	$(call top_queues_source,$(TOP_QUEUES_BUILD)/bad/src)
	cd $(TOP_QUEUES_BUILD)/bad/src && sed -i 's/\.enable     (free_slot\[i\]),/.enable     (free_slot[i] || valid[i]),/' \
	  vmb_request_queue.sv
	cd $(TOP_QUEUES_BUILD)/bad/src && sed -i 's/rsp_counted <= t4_fields_valid && t4_counted;/rsp_counted <= t4_counted;/' \
	  vmb_bank_pair.sv
	cd $(TOP_QUEUES_BUILD)/bad/src && sed -i 's/ || (pop \&\& int.(held) + p == DEPTH)//' vmb_response_queue.sv
	@status=0; for task in request_channel bank_pair response_channel; do \
	  if (cd $(TOP_QUEUES_BUILD)/bad/src && sby -f -d ../$$task top_queues_equiv.sby $$task > /dev/null); then \
	    echo "case $$task: the proof passed"; status=1; \
	  elif grep -q "failed assertion" $(TOP_QUEUES_BUILD)/bad/$$task/logfile.txt; then \
	    echo "case $$task: fails as expected"; \
	  else \
	    echo "case $$task: no failed assertion"; status=1; \
	  fi; \
	done; exit $$status
