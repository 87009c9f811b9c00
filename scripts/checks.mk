# the project's own checks of scan, unknowns, clock gating and power ratios

CHECKS_BUILD := $(BUILD)/checks
CHECKS_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECKS_MODELS := $(CHECKS_BUILD)/cells.v
CHECKS_THREADS ?= 4

# the database under check and its netlist, placed by default
CHECKS_DB ?= $(FLOW_BUILD)/7_placed.odb
NETLIST ?= $(CHECKS_BUILD)/$(notdir $(CHECKS_DB:.odb=.v))
CHAINS ?= $(FLOW_BUILD)/6_scan_chains.json
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
SPEF ?=

# the bench, its cases and the RTL file list that the simulations use
BENCH_ROOT ?= .
RTL_FILELIST ?= rtl/files.f

$(CHECKS_MODELS): scripts/cell_models.py $(CHECKS_LIBERTY)
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py $(CHECKS_LIBERTY) $@

# The checks never rebuild the flow's databases, so that a check run cannot start the flow in a
# shared checkout. A netlist under the build folder is rewritten when its database is newer.
.PHONY: checks-netlist
checks-netlist:
	@mkdir -p $(CHECKS_BUILD)
	@case $(NETLIST) in \
	$(CHECKS_BUILD)/*) \
		test -f $(CHECKS_DB) || { echo "no database $(CHECKS_DB)"; exit 1; }; \
		if [ ! -f $(NETLIST) ] || [ $(CHECKS_DB) -nt $(NETLIST) ]; then \
			printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_DB) $(NETLIST).tmp > $(NETLIST).tcl; \
			openroad -exit -no_init -no_splash -threads 1 $(NETLIST).tcl > $(NETLIST).log 2>&1 \
				|| { tail -5 $(NETLIST).log; exit 1; }; \
			mv $(NETLIST).tmp $(NETLIST); \
			echo "wrote $(NETLIST) from $(CHECKS_DB)"; \
		fi;; \
	*) test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; };; \
	esac

.PHONY: check-scan check-scan-bad check-xprop check-xprop-rtl check-xprop-netlist check-xprop-bad \
	check-gating check-gating-bad check-power check-power-bad project-checks

# scan shift
check-scan: checks-netlist $(CHECKS_MODELS)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --models $(CHECKS_MODELS) \
		--work $(CHECKS_BUILD)/scan/$(notdir $(basename $(NETLIST)))

# A chain that skips one flop must come out one shift short, and a chain without its
# lockup latch must lose a shift once apb_pclk lags clk.
check-scan-bad: checks-netlist $(CHECKS_MODELS)
	@mkdir -p $(CHECKS_BUILD)/scan
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --models $(CHECKS_MODELS) \
		--work $(CHECKS_BUILD)/scan/skip_flop --mutate skip-flop --skews 0 > $(CHECKS_BUILD)/scan/skip_flop.log; \
		test $$? -eq 1 && grep -q -E '^  chain [0-9]+ with skew .*: length' $(CHECKS_BUILD)/scan/skip_flop.log \
		&& grep -E '^mutant|^  chain [0-9]+ with skew|^SCAN FAIL' $(CHECKS_BUILD)/scan/skip_flop.log
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --models $(CHECKS_MODELS) \
		--work $(CHECKS_BUILD)/scan/bypass_lockup --mutate bypass-lockup --skews 10,-10 > $(CHECKS_BUILD)/scan/bypass_lockup.log; \
		test $$? -eq 1 && grep -q -E '^  chain [0-9]+ with skew \+10 ns: length' $(CHECKS_BUILD)/scan/bypass_lockup.log \
		&& grep -E '^mutant|^  chain [0-9]+ with skew|^SCAN FAIL' $(CHECKS_BUILD)/scan/bypass_lockup.log

# unknown control outputs, on the RTL, the synthesized netlist and the one under check
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	python3 scripts/xcheck.py --rtl $(RTL_FILELIST) --bench-root $(BENCH_ROOT) --work $(CHECKS_BUILD)/xprop/rtl

check-xprop-netlist: checks-netlist $(CHECKS_MODELS)
	python3 scripts/xcheck.py --netlist $(SYNTH_NETLIST) --models $(CHECKS_MODELS) --bench-root $(BENCH_ROOT) \
		--work $(CHECKS_BUILD)/xprop/synth
	python3 scripts/xcheck.py --netlist $(NETLIST) --models $(CHECKS_MODELS) --bench-root $(BENCH_ROOT) \
		--work $(CHECKS_BUILD)/xprop/$(notdir $(basename $(NETLIST)))

# the APB transfer state without its reset leaves apb_pready unknown
check-xprop-bad: $(CHECKS_MODELS)
	@mkdir -p $(CHECKS_BUILD)/xprop
	python3 scripts/xcheck.py --netlist $(SYNTH_NETLIST) --models $(CHECKS_MODELS) --bench-root $(BENCH_ROOT) \
		--work $(CHECKS_BUILD)/xprop/bad \
		--drop-reset 'u_apb\.apb_state' --cycles 2000 > $(CHECKS_BUILD)/xprop/bad.log; \
		test $$? -eq 1 && grep -q -E '^XCHECK FAIL [0-9]+ of [0-9]+ samples' $(CHECKS_BUILD)/xprop/bad.log \
		&& grep -E '^copy|^XCHECK FAIL' $(CHECKS_BUILD)/xprop/bad.log

# clock gating, synthesized and under check
check-gating: checks-netlist
	python3 scripts/gating_share.py $(SYNTH_NETLIST)
	python3 scripts/gating_share.py $(NETLIST)

check-gating-bad:
	python3 scripts/gating_share.py tests/cases/gating_bad/netlist.v; test $$? -eq 1

# power ratios on the final database, with its extraction at the slow and typical corners
POWER_SPEF := $(if $(SPEF),$(SPEF),$(FLOW_BUILD)/13_final_slow.spef)
POWER_SPEF_TYPICAL ?= $(FLOW_BUILD)/13_final.spef
POWER_WORK = $(CHECKS_BUILD)/power/$(notdir $(basename $(NETLIST)))
POWER_ARGS = --netlist $(NETLIST) --odb $(CHECKS_DB) --spef $(POWER_SPEF) --spef-typical $(POWER_SPEF_TYPICAL) \
	--models $(CHECKS_MODELS) --work $(POWER_WORK) --threads $(CHECKS_THREADS) --bench-root $(BENCH_ROOT)

check-power: checks-netlist $(CHECKS_MODELS)
	python3 scripts/power_ratio.py $(POWER_ARGS)

# Idle measured on the workload's activity must fail its limit, and activity that loses every
# other cell on the way to the power tool must fail the annotated share. Both reuse the runs of
# check-power when they are current.
check-power-bad: checks-netlist $(CHECKS_MODELS)
	@mkdir -p $(POWER_WORK)
	python3 scripts/power_ratio.py $(POWER_ARGS) --runs idle,workload --corners slow --mutate idle-loaded \
		> $(POWER_WORK)/idle_loaded.log; \
		test $$? -eq 1 && grep -q -E '^POWER FAIL idle 100\.0% of workload' $(POWER_WORK)/idle_loaded.log \
		&& grep -E '^bad input|^POWER FAIL' $(POWER_WORK)/idle_loaded.log
	python3 scripts/power_ratio.py $(POWER_ARGS) --runs idle,workload --corners slow --mutate drop-activity \
		> $(POWER_WORK)/drop_activity.log; \
		test $$? -eq 1 && grep -q -E '^POWER FAIL too few pins annotated' $(POWER_WORK)/drop_activity.log \
		&& grep -E '^bad input|^POWER FAIL' $(POWER_WORK)/drop_activity.log

# every check, and each one seen to fail on its bad input (a -bad target passes when its
# check rejects the bad input)
project-checks:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for target in check-gating check-gating-bad check-xprop-netlist check-xprop-bad check-xprop-rtl \
		check-scan check-scan-bad check-power check-power-bad; do \
		log=$(CHECKS_BUILD)/$$target.log; \
		if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
			echo "PASS  $$target"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL  $$target"; \
			grep -q -E '^(SCAN|XCHECK|GATING|POWER) (PASS|FAIL)' $$log || tail -1 $$log | sed 's/^/      /'; \
		fi; \
		grep -h -E '^(SCAN|XCHECK|GATING|POWER) (PASS|FAIL)' $$log | sed 's/^/      /'; \
	done; \
	test $$failed -eq 0

# Next states of the lane's Walsh-chip registers, which the sign-off command's rtl check leaves
# to random cycles, proved on the synthesized netlist. Run by hand, outside CI and project-checks.
EQUIV_POINTS_BUILD := $(BUILD)/equiv_points
EQUIV_POINTS_REGISTERS ?= u_lane.wc_i,u_lane.wc_q
EQUIV_POINTS_CONFLICTS ?= 10000000
EQUIV_POINTS_ARGS = --filelist $(FILELIST) --netlist $(SYNTH_NETLIST) --liberty $(CHECKS_LIBERTY) \
	--macros $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	--registers $(EQUIV_POINTS_REGISTERS) --conflicts $(EQUIV_POINTS_CONFLICTS)

.PHONY: equiv-points equiv-points-bad
equiv-points:
	python3 scripts/equiv_points.py $(EQUIV_POINTS_ARGS) --work $(EQUIV_POINTS_BUILD)/synth

# a copy of the netlist cone with one XOR gate inverted must fail on at least one bit
equiv-points-bad:
	@mkdir -p $(EQUIV_POINTS_BUILD)
	python3 scripts/equiv_points.py $(EQUIV_POINTS_ARGS) --work $(EQUIV_POINTS_BUILD)/inverted --invert-gate \
		> $(EQUIV_POINTS_BUILD)/inverted.log; \
		test $$? -eq 1 && grep -q -E '^EQUIV-POINTS FAIL .*, [1-9][0-9]* failed' $(EQUIV_POINTS_BUILD)/inverted.log \
		&& grep -E '^copy| failed |^EQUIV-POINTS' $(EQUIV_POINTS_BUILD)/inverted.log
