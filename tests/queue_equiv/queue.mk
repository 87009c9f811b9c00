# the restructured result queue against release 1.3's, by k-induction on a miter of the two

QUEUE_DIR := tests/queue_equiv
QUEUE_BUILD := $(BUILD)/queue_equiv
QUEUE_JOBS ?= 2

.PHONY: queue-equiv queue-equiv-bad

# pic_out_1_3.sv is the queue of release 1.3 (eco/rtl.patch at commit ad79a6b) under another
# module name. sby finds its files from the miter's folder.
queue-equiv:
	@mkdir -p $(QUEUE_BUILD)
	cd $(QUEUE_DIR) && QUEUE_COPY=$(abspath rtl/pic_out.sv) \
		sby -f -j $(QUEUE_JOBS) --prefix $(abspath $(QUEUE_BUILD))/proof queue.sby \
		> $(abspath $(QUEUE_BUILD))/proof.log 2>&1; \
	status=$$?; \
	grep -E 'summary: .*(returned|failed assertion|successful)|DONE' $(abspath $(QUEUE_BUILD))/proof.log; \
	test $$status -eq 0 && grep -q 'DONE (PASS' $(abspath $(QUEUE_BUILD))/proof.log

# Each mutant must fail the proof: older_sent.sed counts a record ahead of the running window
# as sent when none is waiting, and slot_write.sed inverts the tail == 5 decode of slot 5's
# write enable in the copy for soft_ready at 1. A copy must differ from rtl/pic_out.sv in one
# line, so that a sed script that no longer matches fails here.
QUEUE_MUTANTS := older_sent slot_write

$(QUEUE_BUILD)/bad/%.sv: $(QUEUE_DIR)/%.sed rtl/pic_out.sv
	@mkdir -p $(dir $@)
	sed -f $< rtl/pic_out.sv > $@
	@test $$(diff rtl/pic_out.sv $@ | grep -c '^>') -eq 1 \
		|| { echo "$< does not apply to rtl/pic_out.sv"; rm -f $@; exit 1; }

queue-equiv-bad: $(QUEUE_MUTANTS:%=$(QUEUE_BUILD)/bad/%.sv)
	@failed=0; \
	for mutant in $(QUEUE_MUTANTS); do \
		log=$(abspath $(QUEUE_BUILD))/proof_$$mutant.log; \
		( cd $(QUEUE_DIR) && QUEUE_COPY=$(abspath $(QUEUE_BUILD))/bad/$$mutant.sv \
			sby -f -j $(QUEUE_JOBS) --prefix $(abspath $(QUEUE_BUILD))/proof_$$mutant queue.sby ) \
			> $$log 2>&1; \
		status=$$?; \
		echo "$$mutant:"; \
		grep -E 'summary: .*(returned|failed assertion)|DONE' $$log; \
		if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $$log; then \
			echo "$$mutant fails the proof as it must"; \
		else \
			echo "$$mutant was not refuted"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
