# REGISTER ACTIVITY
# The bench's workload run, traced by Verilator for the register groups of ACTIVITY_GROUPS only, gives the table of
# their enable and change rates in doc/register_activity.rst. The bench's files, period and flags are those of
# tb/tb.mk, which must be included first. ACTIVITY_REVISION=<commit> builds the rtl/ of that commit instead of the
# working tree's.
ACTIVITY_DIR      := build/activity
ACTIVITY_REVISION ?=
ACTIVITY_JOBS     ?= $(BENCH_JOBS)
ACTIVITY_GROUPS   := scripts/register_activity_groups.txt
ACTIVITY_OBJ      := $(ACTIVITY_DIR)/obj
ACTIVITY_BINARY   := $(ACTIVITY_OBJ)/Vvmb_tb
ACTIVITY_RUN      := +test=workload +period_ns=$(BENCH_PERIOD)
ACTIVITY_DOC      := doc/register_activity.rst
ACTIVITY_SOURCES  := $(if $(ACTIVITY_REVISION),,$(BENCH_RTL)) $(BENCH_FILES) scripts/activity_dump.sv

ACTIVITY_CHECKOUT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain), with uncommitted changes)
ACTIVITY_ORIGIN = Written by make register-activity$(if $(ACTIVITY_REVISION), ACTIVITY_REVISION=$(ACTIVITY_REVISION)) \
  (scripts/register_activity.py) in a checkout of $(ACTIVITY_CHECKOUT), from the rtl/ of \
  $(if $(ACTIVITY_REVISION),commit $(ACTIVITY_REVISION),the working tree).

.PHONY: register-activity register-activity-bad-case activity-force

register-activity: $(ACTIVITY_BINARY)
	$(ACTIVITY_BINARY) $(ACTIVITY_RUN) +vcd=$(ACTIVITY_DIR)/workload.vcd > $(ACTIVITY_DIR)/workload.log 2>&1
	python3 scripts/register_activity.py $(ACTIVITY_GROUPS) $(ACTIVITY_DIR)/workload.vcd \
	  --log $(ACTIVITY_DIR)/workload.log --run "$(ACTIVITY_RUN)" --source "$(ACTIVITY_ORIGIN)" \
	  > $(ACTIVITY_DIR)/register_activity.rst
	mv $(ACTIVITY_DIR)/register_activity.rst $(ACTIVITY_DOC)

# The revision and the tracing configuration are rewritten only when they change, so that the bench, which takes
# about half an hour to build, is rebuilt only for a new revision or a new list of traced signals.
$(ACTIVITY_DIR)/revision: activity-force
	@mkdir -p $(ACTIVITY_DIR)
	@echo "$(ACTIVITY_REVISION)" | cmp -s - $@ || echo "$(ACTIVITY_REVISION)" > $@

$(ACTIVITY_DIR)/activity.vlt: activity-force
	@mkdir -p $(ACTIVITY_DIR)
	@python3 scripts/register_activity.py $(ACTIVITY_GROUPS) --verilator-config > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The RTL is copied, or taken from the revision, so that one rule builds both.
$(ACTIVITY_BINARY): $(ACTIVITY_DIR)/revision $(ACTIVITY_DIR)/activity.vlt $(ACTIVITY_SOURCES)
	rm -rf $(ACTIVITY_DIR)/rtl $(ACTIVITY_OBJ)
	mkdir -p $(ACTIVITY_DIR)/rtl
	$(if $(ACTIVITY_REVISION),git archive $(ACTIVITY_REVISION) rtl | tar -x -C $(ACTIVITY_DIR),cp $(BENCH_RTL) $(ACTIVITY_DIR)/rtl/)
	verilator --binary --timing -j $(ACTIVITY_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --trace --trace-max-width 2048 --trace-max-array 64 \
	  --top-module vmb_tb --Mdir $(ACTIVITY_OBJ) -o Vvmb_tb $(ACTIVITY_DIR)/activity.vlt \
	  $(ACTIVITY_DIR)/rtl/vmb_pkg.sv $$(ls $(ACTIVITY_DIR)/rtl/*.sv | grep -v '/vmb_pkg.sv$$') \
	  $(BENCH_FILES) scripts/activity_dump.sv > $(ACTIVITY_OBJ).log 2>&1 || (tail -40 $(ACTIVITY_OBJ).log; false)

activity-force:

# A group list that names a signal missing from the VCD must stop the script with status 1.
register-activity-bad-case:
	@mkdir -p $(ACTIVITY_DIR)
	@python3 scripts/register_activity.py tests/cases/activity_missing_signal.txt \
	  tests/cases/activity_missing_signal.vcd > /dev/null 2> $(ACTIVITY_DIR)/bad_case.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'u_tx_queue.write_pointer' $(ACTIVITY_DIR)/bad_case.log; then \
	  echo "activity_missing_signal fails as expected: $$(tr -s ' \n' ' ' < $(ACTIVITY_DIR)/bad_case.log)"; \
	else \
	  echo "FAIL: activity_missing_signal gave status $$status: $$(cat $(ACTIVITY_DIR)/bad_case.log)"; exit 1; \
	fi
