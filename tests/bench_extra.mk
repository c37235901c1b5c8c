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
                test=squash_relabel_stamp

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
