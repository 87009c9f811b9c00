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
include tests/queue_equiv/queue.mk

# sign-off of the whole block from a clean build: the flow to GDS, the hand-off views, the
# sign-off command and the project's own checks on the final database and its views
signoff: flow-final
	$(MAKE) views
	$(MAKE) signoff-run

.PHONY: signoff-run
signoff-run:
	$(SIGNOFF) run signoff/pic.toml -j $(NUM_THREADS) --out build/signoff/pic $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) project-checks CHECKS_DB=build/flow/pic_final.odb SPEF=build/views/pic_top_slow.spef || status=1; \
	$(MAKE) check-views check-views-bad || status=1; \
	$(MAKE) check-floorplan check-sram-pins || status=1; \
	$(MAKE) check-lef-release check-lef-release-bad || status=1; \
	$(MAKE) check-spares check-spares-bad CHECKS_DB=build/flow/pic_final.odb || status=1; \
	exit $$status

# The outline and the pins with their shapes and order are those of release 1.3 (and 1.2), so
# that the chip's floorplan holds.
LEF_REFERENCE := tests/cases/lef_1_3/pic_top.lef

.PHONY: check-lef-release check-lef-release-bad
check-lef-release:
	python3 scripts/check_lef_match.py --reference $(LEF_REFERENCE) --lef build/views/pic_top.lef

check-lef-release-bad:
	@mkdir -p $(BUILD)/checks
	sed -f tests/cases/lef_1_3/pic_top_moved.sed $(LEF_REFERENCE) > $(BUILD)/checks/pic_top_moved.lef
	! python3 scripts/check_lef_match.py --reference $(LEF_REFERENCE) --lef $(BUILD)/checks/pic_top_moved.lef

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
include flow/pictures.mk
-include flow/views.mk
-include scripts/checks.mk
