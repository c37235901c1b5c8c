# EXTRA BENCHES
# The runs of every [[extra_bench]] in signoff/vmb_top.toml, built as tb/tb.mk builds vmb_tb and judged by its
# bench_runs, so this file must be read after it. Every run must end on BENCH PASS.
EXTRA_DIR    := build/bench_extra
EXTRA_FILES  := tb/models/fakeram_256x64.sv tb/vmb_flit_pkg.sv tests/bench_order/vmb_order_tb.sv
EXTRA_OBJ    := $(EXTRA_DIR)/obj
EXTRA_BINARY := $(EXTRA_OBJ)/Vvmb_order_tb
EXTRA_RUNS   := test=r9_held_write test=link_two_resets,seed=1 test=link_held_write test=squash_held_write \
                test=squash_entries,seed=1 test=squash_entries,seed=2 test=squash_entries,seed=3 \
                test=squash_entries_sparse,seed=1 test=squash_entries_sparse,seed=2 \
                test=squash_entries_advancing,seed=1 test=squash_entries_advancing,seed=2 \
                test=squash_entries_advancing,seed=3 test=squash_entries_advancing,seed=4 test=squash_relabel_wrap \
                test=squash_relabel_stamp test=squash_notice_phases,seed=1

.PHONY: bench-extra bench-extra-build bench-extra-run

bench-extra: bench-extra-build bench-extra-run

bench-extra-build: $(EXTRA_BINARY)

$(EXTRA_BINARY): $(BENCH_RTL) $(EXTRA_FILES) tests/bench_extra.mk
	mkdir -p $(EXTRA_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  --top-module vmb_order_tb --Mdir $(EXTRA_OBJ) -o Vvmb_order_tb $(BENCH_RTL) $(EXTRA_FILES) \
	  > $(EXTRA_OBJ).log 2>&1 || (tail -40 $(EXTRA_OBJ).log; false)

bench-extra-run: $(EXTRA_BINARY)
	$(call bench_runs,$(EXTRA_BINARY),$(EXTRA_DIR),$(EXTRA_RUNS))

# FAULTED COPIES
# Each patch in tests/cases/ puts a fault into a copy of the RTL, and the extra bench's runs named with it must end
# there on BENCH FAIL with BENCH FAIL lines, as in tb/tb.mk's bench-faults.
EXTRA_FAULTS_DIR := build/bench_extra_faults
EXTRA_FAULTS     := port_register_notice_cycle_hold

EXTRA_FAULT_RUNS_port_register_notice_cycle_hold := test=squash_notice_phases,seed=1

.PHONY: bench-extra-faults

# $(call extra_fault_run,FAULT,RUN), one shell step of the loop below
define extra_fault_run
	log=$(EXTRA_FAULTS_DIR)/$(1)/$(2).log; \
	timeout 300 $(EXTRA_FAULTS_DIR)/$(1)/obj/Vvmb_order_tb $(BENCH_START) +$(subst $(comma), +,$(2)) \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	count=$$(grep -c '^BENCH FAIL cycle' $$log); \
	if [ $$count -gt 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL'; then \
	  printf '%-32s %-34s fails, %3d lines, first: %s\n' $(1) $(2) $$count "$$(grep -m1 '^BENCH FAIL cycle' $$log)"; \
	else \
	  printf '%-32s %-34s FAIL: no BENCH FAIL line ends the run (%s)\n' $(1) $(2) "$$(tail -n 1 $$log)"; status=1; \
	fi;
endef

bench-extra-faults: $(foreach fault,$(EXTRA_FAULTS),$(EXTRA_FAULTS_DIR)/$(fault)/obj/Vvmb_order_tb)
	@status=0; \
	$(foreach fault,$(EXTRA_FAULTS),$(foreach run,$(EXTRA_FAULT_RUNS_$(fault)),$(call extra_fault_run,$(fault),$(run)))) \
	exit $$status

$(EXTRA_FAULTS_DIR)/%/obj/Vvmb_order_tb: tests/cases/%.patch $(BENCH_RTL) $(EXTRA_FILES) tests/bench_extra.mk
	rm -rf $(EXTRA_FAULTS_DIR)/$* && mkdir -p $(EXTRA_FAULTS_DIR)/$*
	cp -r $(RTL_DIR) $(EXTRA_FAULTS_DIR)/$*/
	cd $(EXTRA_FAULTS_DIR)/$* && patch -s -p1 < $(CURDIR)/tests/cases/$*.patch
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  --top-module vmb_order_tb --Mdir $(EXTRA_FAULTS_DIR)/$*/obj -o Vvmb_order_tb \
	  $(addprefix $(EXTRA_FAULTS_DIR)/$*/,$(BENCH_RTL)) $(EXTRA_FILES) \
	  > $(EXTRA_FAULTS_DIR)/$*/obj.log 2>&1 || (tail -40 $(EXTRA_FAULTS_DIR)/$*/obj.log; false)
