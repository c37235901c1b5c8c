# QUEUE EQUIVALENCE
# The channel's gated queues against release 1.0's, whose sources are kept in tests/fixtures/release_1_0 as they
# stand at the release commit. Every file is copied
# into one folder, so that a fault can be patched into the copy.
CHANNEL_QUEUES_DIR     ?= $(FORMAL_BUILD)/channel_queues
CHANNEL_QUEUES_TASKS   := rx_equal rx_reset rx_cover tx_equal tx_reset tx_cover
CHANNEL_QUEUES_FILES   := rtl/vmb_pkg.sv rtl/vmb_clock_gate.sv rtl/vmb_gated_register.sv rtl/vmb_rx_queue.sv \
                          rtl/vmb_tx_queue.sv formal/channel_queues_rx.sv formal/channel_queues_tx.sv \
                          formal/channel_queues.sby

.PHONY: proof-channel-queues proof-channel-queues-bad-case

# $(call channel_queues_sources,FOLDER)
define channel_queues_sources
	rm -rf $(1) && mkdir -p $(1)
	cp $(CHANNEL_QUEUES_FILES) $(1)/
	for queue in rx tx; do \
	  cat tests/fixtures/release_1_0/vmb_$${queue}_queue.sv \
	    | sed "s/^module vmb_$${queue}_queue/module vmb_$${queue}_queue_release/" > $(1)/vmb_$${queue}_queue_release.sv; \
	done
endef

proof-channel-queues:
	$(call channel_queues_sources,$(CHANNEL_QUEUES_DIR)/src)
	@status=0; for task in $(CHANNEL_QUEUES_TASKS); do \
	  (cd $(CHANNEL_QUEUES_DIR)/src && sby -f -d ../$$task channel_queues.sby $$task > /dev/null); \
	  if grep -q "DONE (PASS" $(CHANNEL_QUEUES_DIR)/$$task/logfile.txt; then echo "proof channel_queues $$task: pass"; \
	  else echo "proof channel_queues $$task: FAIL"; tail -5 $(CHANNEL_QUEUES_DIR)/$$task/logfile.txt; status=1; fi; \
	done; exit $$status

# The head register loaded from the present read pointer instead of the next one must fail the proof.
proof-channel-queues-bad-case:
	$(call channel_queues_sources,$(CHANNEL_QUEUES_DIR)/bad)
	cd $(CHANNEL_QUEUES_DIR)/bad && patch -s vmb_tx_queue.sv < $(CURDIR)/tests/cases/channel_queues_tx_head_late.patch
	@cd $(CHANNEL_QUEUES_DIR)/bad && if sby -f -d ../bad_tx_equal channel_queues.sby tx_equal > /dev/null; then \
	  echo "case channel_queues_tx_head_late: the proof passed"; exit 1; fi; \
	grep -q "failed assertion" ../bad_tx_equal/logfile.txt && echo "case channel_queues_tx_head_late: fails as expected"
