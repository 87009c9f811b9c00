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

# A copy that counts a record ahead of the running window as sent when none is waiting must
# not prove. The copy must differ from rtl/pic_out.sv in one line, so that a sed script that
# no longer matches fails here.
$(QUEUE_BUILD)/bad/pic_out.sv: $(QUEUE_DIR)/older_sent.sed rtl/pic_out.sv
	@mkdir -p $(dir $@)
	sed -f $< rtl/pic_out.sv > $@
	@test $$(diff rtl/pic_out.sv $@ | grep -c '^>') -eq 1 \
		|| { echo "$< does not apply to rtl/pic_out.sv"; rm -f $@; exit 1; }

queue-equiv-bad: $(QUEUE_BUILD)/bad/pic_out.sv
	@cd $(QUEUE_DIR) && QUEUE_COPY=$(abspath $<) \
		sby -f -j $(QUEUE_JOBS) --prefix $(abspath $(QUEUE_BUILD))/proof_bad queue.sby \
		> $(abspath $(QUEUE_BUILD))/proof_bad.log 2>&1; \
	status=$$?; \
	grep -E 'summary: .*(returned|failed assertion)|DONE' $(abspath $(QUEUE_BUILD))/proof_bad.log; \
	test $$status -ne 0 && grep -q 'DONE (FAIL' $(abspath $(QUEUE_BUILD))/proof_bad.log
