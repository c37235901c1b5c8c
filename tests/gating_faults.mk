# CLOCK-GATING FAULTED COPIES
# Faults in the gated queue entries of revision 1.1, built and judged by tb/tb.mk's rule and fault_run, so this file
# must be read after it. Every run named here must end on BENCH FAIL in its faulted copy.
GATING_FAULTS := gate_rx_entry_stuck_open gate_tx_entry_stuck_shut gate_rx_select_pointer_only \
                 gate_request_payload_stuck_shut gate_response_word_at_reservation

FAULT_RUNS_gate_rx_entry_stuck_open          := test=workload test=link
FAULT_RUNS_gate_tx_entry_stuck_shut          := test=workload test=link
FAULT_RUNS_gate_rx_select_pointer_only       := test=resets test=link
FAULT_RUNS_gate_request_payload_stuck_shut   := test=workload test=order
FAULT_RUNS_gate_response_word_at_reservation := test=workload test=order

.PHONY: bench-gating-faults

bench-gating-faults: $(foreach fault,$(GATING_FAULTS),$(FAULTS_DIR)/$(fault)/obj/Vvmb_tb)
	@status=0; \
	$(foreach fault,$(GATING_FAULTS),$(foreach run,$(FAULT_RUNS_$(fault)),$(call fault_run,$(fault),$(run)))) \
	exit $$status
