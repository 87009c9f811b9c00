# Hoarfrost-PIC: model, bench, flow and sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
NUM_THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all ci signoff lock-check

all: bench

include model/model.mk
include tb/bench.mk
include flow/flow.mk

# the README's test command
ci:
	bash .ci/run

# sign-off of the whole block, from a clean build
signoff: flow-final
	$(SIGNOFF) run signoff/pic.toml
