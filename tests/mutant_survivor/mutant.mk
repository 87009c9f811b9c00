# pic_cancel beside a copy with one mutation, by simulation and by proof (outside CI)

MUTANT_DIR := tests/mutant_survivor
MUTANT_BUILD := $(BUILD)/mutant_survivor
MUTANT_SEEDS ?= 1 2 3 4 5 6 7 8
MUTANT_CYCLES ?= 5000000
MUTANT_BAD_CYCLES ?= 200000
MUTANT_JOBS ?= 4

MUTANT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_MODELS := \
	$(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The copy must differ from rtl/pic_cancel.sv in its module line and the mutated line alone,
# so that a sed script that no longer matches fails here.
$(MUTANT_BUILD)/%/pic_cancel_mutant.sv: $(MUTANT_DIR)/%.sed rtl/pic_cancel.sv
	@mkdir -p $(dir $@)
	sed -f $< rtl/pic_cancel.sv > $@
	@test $$(diff rtl/pic_cancel.sv $@ | grep -c '^>') -eq 2 \
		|| { echo "$< does not apply to rtl/pic_cancel.sv"; rm -f $@; exit 1; }

.PRECIOUS: $(MUTANT_BUILD)/%/pic_cancel_mutant.sv

$(MUTANT_BUILD)/%/obj/Vmutant_tb: $(MUTANT_BUILD)/%/pic_cancel_mutant.sv $(MUTANT_DIR)/mutant_tb.sv \
		rtl/pic_cancel.sv rtl/pic_icg.sv rtl/pic_sram_512x32.sv
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module mutant_tb -Mdir $(dir $@) -j $(MUTANT_JOBS) \
		$(MUTANT_DIR)/mutant_tb.sv rtl/pic_cancel.sv $< rtl/pic_icg.sv rtl/pic_sram_512x32.sv \
		$(MUTANT_MODELS) > $(MUTANT_BUILD)/$*/build.log 2>&1 \
		|| { grep -E '%Error' $(MUTANT_BUILD)/$*/build.log | head -20; exit 1; }

.PHONY: mutant-survivor mutant-survivor-bad mutant-proof mutant-proof-bad

# every seed must end MUTANT SAME, one simulation process per job
mutant-survivor: mutant-survivor-bad $(MUTANT_BUILD)/survivor/obj/Vmutant_tb
	@start=$$(date +%s); \
	printf '%s\n' $(MUTANT_SEEDS) | xargs -P $(MUTANT_JOBS) -I{} sh -c \
		'begin=$$(date +%s); \
		$(MUTANT_BUILD)/survivor/obj/Vmutant_tb +seed={} +cycles=$(MUTANT_CYCLES) > $(MUTANT_BUILD)/survivor/seed{}.log 2>&1; \
		echo "seed {}: $$(( $$(date +%s) - begin )) s" >> $(MUTANT_BUILD)/survivor/seed{}.log'; \
	failed=0; \
	for seed in $(MUTANT_SEEDS); do \
		log=$(MUTANT_BUILD)/survivor/seed$$seed.log; \
		grep -E '^seed |^  engine |MUTANT' $$log; \
		grep -q '^MUTANT SAME' $$log || failed=$$((failed + 1)); \
	done; \
	echo "survivor: $(words $(MUTANT_SEEDS)) seeds of $(MUTANT_CYCLES) cycles, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# the variant that also waits for stage 5 must be reported as differing
mutant-survivor-bad: $(MUTANT_BUILD)/stage5/obj/Vmutant_tb
	@begin=$$(date +%s); \
	$(MUTANT_BUILD)/stage5/obj/Vmutant_tb +seed=1 +cycles=$(MUTANT_BAD_CYCLES) > $(MUTANT_BUILD)/stage5/seed1.log 2>&1; \
	status=$$?; \
	grep -E '^seed |^  engine |MUTANT' $(MUTANT_BUILD)/stage5/seed1.log; \
	echo "stage5: $$(( $$(date +%s) - begin )) s"; \
	test $$status -ne 0 && grep -q 'MUTANT DIFFERS' $(MUTANT_BUILD)/stage5/seed1.log

# The miter by k-induction, both tasks (about 17 minutes, the data task nearly all of it). sby
# finds its files from the miter's folder.
mutant-proof: $(MUTANT_BUILD)/survivor/pic_cancel_mutant.sv
	cd $(MUTANT_DIR) && MUTANT_COPY=$(abspath $<) \
		sby -f -j $(MUTANT_JOBS) --prefix $(abspath $(MUTANT_BUILD))/proof miter.sby control data

# the same miter on the variant that also waits for stage 5 must not prove
mutant-proof-bad: $(MUTANT_BUILD)/stage5/pic_cancel_mutant.sv
	@cd $(MUTANT_DIR) && MUTANT_COPY=$(abspath $<) \
		sby -f -j $(MUTANT_JOBS) --prefix $(abspath $(MUTANT_BUILD))/proof_stage5 miter.sby control \
		> $(abspath $(MUTANT_BUILD))/proof_stage5.log 2>&1; \
	status=$$?; \
	grep -E 'summary: .*(returned|failed assertion)|DONE' $(abspath $(MUTANT_BUILD))/proof_stage5.log; \
	test $$status -ne 0 && ! grep -q 'DONE (PASS' $(abspath $(MUTANT_BUILD))/proof_stage5.log
