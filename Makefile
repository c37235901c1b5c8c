SHELL := /bin/bash
.DEFAULT_GOAL := all

.PHONY: all test ci model

all: bench flow

include flow/flow.mk
include tb/tb.mk

# Quick local check, the same bench that sign-off runs
test: model-test cases-check bench
