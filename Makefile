# Hoarfrost-PIC: model, bench, flow and sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
NUM_THREADS ?= 8
SIGNOFF ?= signoff
# extra arguments of the sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all signoff

all: bench

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/mutant_survivor/mutant.mk

# sign-off of the whole block from a clean build: the flow to GDS, the hand-off views, the
# sign-off command and the project's own checks on the final database and its views, then the
# same for release 1.3's ECO on that database (eco/signoff.mk). The two run side by side once
# release 1.2's database is built.
signoff: flow-final
	$(MAKE) views
	$(MAKE) -j 2 --output-sync=recurse signoff-1-2 signoff-eco

.PHONY: signoff-1-2
signoff-1-2:
	$(SIGNOFF) run signoff/pic.toml -j $(NUM_THREADS) --out build/signoff/pic $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) project-checks CHECKS_DB=build/flow/pic_final.odb SPEF=build/views/pic_top_slow.spef || status=1; \
	$(MAKE) check-views check-views-bad || status=1; \
	$(MAKE) check-floorplan check-sram-pins || status=1; \
	exit $$status

# DR-6: every SRAM input from a flop without asynchronous reset, or a tie
.PHONY: check-sram-pins check-sram-pins-bad
check-sram-pins: $(FLOW_BUILD)/1_synth.v
	python3 scripts/check_sram_pins.py $(FLOW_BUILD)/1_synth.v

check-sram-pins-bad:
	! python3 scripts/check_sram_pins.py tests/cases/sram_pins_bad/netlist.v

# the README's test command
.PHONY: check
check:
	bash scripts/ci_check.sh

include flow/backend.mk
include eco/eco.mk
include eco/signoff.mk
include flow/pictures.mk
-include flow/views.mk
-include scripts/checks.mk
