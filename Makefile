SHELL := /bin/bash
.DEFAULT_GOAL := all

.PHONY: all test ci model signoff

all: bench flow

include flow/flow.mk
include flow/backend.mk
include tb/tb.mk
include scripts/activity.mk
include tests/gating_faults.mk
include tests/bench_extra.mk
include scripts/checks.mk
include formal/formal.mk
include formal/channel_queues.mk
include formal/top_queues_proof.mk
include scripts/own.mk
include scripts/handoff.mk
include protocol/models.mk

# Quick local check, the same benches that sign-off runs
test: model-test cases-check bench bench-extra

# CI: sign-off's function checks, the channel through global placement, early sign-off and the target checks
ci: model-test cases-check bench-extra bench-extra-faults proof proof-bad-case proof-channel-queues \
  proof-channel-queues-bad-case register-activity-bad-case reset-sim own-cases flow-ci checks-ci

# Every level from the committed files to GDS, the sign-off command on each, the channel first because the top's run
# judges it, then the project's own scripts. Each sign-off run writes its figures to runs/signoff.csv. The channel's
# sign-off runs beside the top's flow, which reads only the channel's views, and the own scripts run four at a time
# (each at two threads), which took run record 14's 390 minutes down by about 40.
.PHONY: signoff-channel
signoff:
	$(MAKE) -j2 signoff-channel flow-top-backend
	signoff run signoff/vmb_top.toml --record
	$(MAKE) -j4 own-signoff

signoff-channel: flow-channel-backend
	signoff run signoff/vmb_channel.toml --record -j 3
