# TESTBENCH
BENCH_DIR    := build/bench
RTL_DIR      := rtl
BENCH_RTL    := $(RTL_DIR)/vmb_pkg.sv $(filter-out $(RTL_DIR)/vmb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
BENCH_FILES  := tb/models/fakeram_256x64.sv tb/vmb_flit_pkg.sv tb/vmb_scoreboard_pkg.sv tb/vmb_stimulus_pkg.sv \
                tb/vmb_link_partner.sv tb/vmb_local_driver.sv tb/vmb_monitor.sv tb/vmb_tests.sv tb/vmb_tb.sv
BENCH_OBJ    := $(BENCH_DIR)/obj
BENCH_BINARY := $(BENCH_OBJ)/Vvmb_tb
BENCH_PERIOD := 0.88889
BENCH_JOBS   := 3
BENCH_START  :=                            # +verilator+rand+reset+2 +verilator+seed+N starts from random state

# One entry per run, fields joined by commas (test=squash,seed=2 runs as +test=squash +seed=2)
BENCH_RUNS   := test=workload test=resets test=squash test=advance test=config test=link test=order test=stamps test=cases

.PHONY: bench bench-build bench-run model-test cases cases-check

bench: bench-build bench-run

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/tb.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  --top-module vmb_tb --Mdir $(BENCH_OBJ) -o Vvmb_tb $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_OBJ).log 2>&1 || (tail -40 $(BENCH_OBJ).log; false)

# Every run must end on BENCH PASS with no BENCH FAIL before it. Lines from Verilator's own report start with '- '.
# $(call bench_runs,BINARY,LOG_DIR,RUNS)
define bench_runs
	@status=0; for run in $(3); do \
	  args="$(BENCH_START) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(2)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-32s %s %6.2f s  %s\n' "$$run" $$result $$(echo "$$end - $$start" | bc) "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status
endef

bench-run: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),$(BENCH_DIR),$(BENCH_RUNS))

# GATE-LEVEL CHANNELS
# The same bench on the top's RTL with every vmb_channel replaced by the channel's netlist, so that the lanes run on
# real scan flops and clock gates. The netlist is not a prerequisite, so that this target never starts the flow; a
# missing netlist stops gate_models.py.
GATES_DIR     := build/bench_gates
GATES_NETLIST ?= build/flow/vmb_channel/final/vmb_channel.v
GATES_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATES_MODELS  := $(GATES_DIR)/models
GATES_RTL     := $(filter-out $(RTL_DIR)/vmb_channel.sv,$(BENCH_RTL))
GATES_OBJ     := $(GATES_DIR)/obj
GATES_BINARY  := $(GATES_OBJ)/Vvmb_tb
GATES_RUNS    := $(BENCH_RUNS)

.PHONY: bench-gates bench-gates-build bench-gates-run

bench-gates: bench-gates-build bench-gates-run

bench-gates-build: $(GATES_BINARY)

$(GATES_MODELS)/netlist.v: $(wildcard $(GATES_NETLIST)) tb/gate_models.py tb/models/asap7_sequential.sv
	python3 tb/gate_models.py $(GATES_NETLIST) $(GATES_CELLS) tb/models/asap7_sequential.sv $(GATES_MODELS)

$(GATES_BINARY): $(GATES_MODELS)/netlist.v $(GATES_RTL) $(BENCH_FILES) tb/tb.mk
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  --top-module vmb_tb --Mdir $(GATES_OBJ) -o Vvmb_tb $(GATES_RTL) $(GATES_MODELS)/netlist.v \
	  $(GATES_MODELS)/cells.v tb/models/asap7_sequential.sv $(BENCH_FILES) \
	  > $(GATES_OBJ).log 2>&1 || (tail -40 $(GATES_OBJ).log; false)

bench-gates-run: $(GATES_BINARY)
	$(call bench_runs,$(GATES_BINARY),$(GATES_DIR),$(GATES_RUNS))

# FAULTED COPIES
# Each patch in tests/cases/ puts a fault into a copy of the RTL, most of them a rule of the replay specification
# turned back to its earlier form, and the runs named with it must fail there with BENCH FAIL lines. A run that
# passes, crashes before its first BENCH FAIL line or times out fails the target.
FAULTS_DIR := build/bench_faults
FAULTS     := clock_gen_half_test_enable replay_c1_init replay_r2_drain replay_r3_ready replay_c2_drain \
              replay_r4_stamps replay_c3_squash_cycle replay_c5_reserve replay_r7_c5_reserve replay_relabel replay_range

FAULT_RUNS_clock_gen_half_test_enable := test=resets
FAULT_RUNS_replay_c1_init             := test=traces,trace=pipeline_c1
FAULT_RUNS_replay_r2_drain            := test=traces,trace=pipeline_r2
FAULT_RUNS_replay_r3_ready            := test=traces,trace=pipeline_r3
FAULT_RUNS_replay_c2_drain            := test=traces,trace=messages_c2 test=traces,trace=pipeline_c2
FAULT_RUNS_replay_r4_stamps           := test=traces,trace=pipeline_r4 test=traces,trace=messages_r4
FAULT_RUNS_replay_c3_squash_cycle     := test=traces,trace=pipeline_c3
FAULT_RUNS_replay_c5_reserve          := test=traces,trace=pipeline_c5
FAULT_RUNS_replay_r7_c5_reserve       := test=traces,trace=pipeline_r7_c5
FAULT_RUNS_replay_relabel             := test=traces,trace=pipeline_relabel
FAULT_RUNS_replay_range               := test=traces,trace=pipeline_range

.PHONY: bench-faults

# $(call fault_run,FAULT,RUN), one shell step of the loop below
define fault_run
	log=$(FAULTS_DIR)/$(1)/$(2).log; \
	timeout 300 $(FAULTS_DIR)/$(1)/obj/Vvmb_tb $(BENCH_START) +$(subst $(comma), +,$(2)) +period_ns=$(BENCH_PERIOD) \
	  > $$log 2>&1; \
	count=$$(grep -c '^BENCH FAIL cycle' $$log); \
	if [ $$count -gt 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL'; then \
	  printf '%-28s %-34s fails, %3d lines, first: %s\n' $(1) $(2) $$count "$$(grep -m1 '^BENCH FAIL cycle' $$log)"; \
	else \
	  printf '%-28s %-34s FAIL: no BENCH FAIL line ends the run (%s)\n' $(1) $(2) "$$(tail -n 1 $$log)"; status=1; \
	fi;
endef

comma := ,

bench-faults: $(foreach fault,$(FAULTS),$(FAULTS_DIR)/$(fault)/obj/Vvmb_tb)
	@status=0; \
	$(foreach fault,$(FAULTS),$(foreach run,$(FAULT_RUNS_$(fault)),$(call fault_run,$(fault),$(run)))) \
	exit $$status

$(FAULTS_DIR)/%/obj/Vvmb_tb: tests/cases/%.patch $(BENCH_RTL) $(BENCH_FILES) tb/tb.mk
	rm -rf $(FAULTS_DIR)/$* && mkdir -p $(FAULTS_DIR)/$*
	cp -r $(RTL_DIR) $(FAULTS_DIR)/$*/
	cd $(FAULTS_DIR)/$* && patch -s -p1 < $(CURDIR)/tests/cases/$*.patch
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  --top-module vmb_tb --Mdir $(FAULTS_DIR)/$*/obj -o Vvmb_tb $(addprefix $(FAULTS_DIR)/$*/,$(BENCH_RTL)) \
	  $(BENCH_FILES) > $(FAULTS_DIR)/$*/obj.log 2>&1 || (tail -40 $(FAULTS_DIR)/$*/obj.log; false)

# REFERENCE MODEL
MODEL_CASES := tests/cases/bench

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/generate_cases.py $(MODEL_CASES)

# The committed cases must be what the generator writes now.
cases-check:
	rm -rf $(BENCH_DIR)/cases && mkdir -p $(BENCH_DIR)/cases
	python3 model/generate_cases.py $(BENCH_DIR)/cases
	diff -r $(MODEL_CASES) $(BENCH_DIR)/cases
