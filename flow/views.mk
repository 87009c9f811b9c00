# hand-off views, built from the final database by default

# The views also build with make -f flow/views.mk, which reads no flow rule, so that they can be
# made from a database that must not be rebuilt.
FLOW_BUILD ?= build/flow
NUM_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FLOW_DIR ?= flow
export FLOW_BUILD NUM_THREADS PLATFORM_DIR SRAM_DIR SRAM_MACROS FLOW_DIR

VIEWS_BUILD ?= build/views
VIEWS_DB ?= $(FLOW_BUILD)/pic_final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/pic_final.gds
VIEWS_STAGE ?= final
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift

export VIEWS_BUILD VIEWS_DB VIEWS_STAGE

VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
VIEWS_SCRIPT = flow/views.tcl
VIEWS_LOGS = $(VIEWS_BUILD)/logs
VIEWS_MODEL = $(VIEWS_BUILD)/model
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/pic_$(mode)_$(corner).sdc))
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/pic_top_$(mode)_$(corner).lib))
VIEWS_FILES := $(VIEWS_BUILD)/pic_top.gds $(VIEWS_BUILD)/pic_top.lef $(VIEWS_BUILD)/pic_top.v \
	$(VIEWS_BUILD)/pic_top_pg.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/pic_top_$(corner).spef) \
	$(VIEWS_LIBS) $(VIEWS_SDC) $(VIEWS_BUILD)/pic_top_scan.def $(VIEWS_BUILD)/pic_top_scan_chains.json
VIEWS_CHECKS := $(VIEWS_LIBS:.lib=.lib.ok)

.PHONY: views views-clean
views: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@ls -l $(VIEWS_FILES)

views-clean:
	rm -rf $(VIEWS_BUILD)

# The back end streams the GDS; an empty or missing stream fails here.
$(VIEWS_BUILD)/pic_top.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_BUILD)
	test -s $<
	cp $< $@

$(VIEWS_BUILD)/pic_top.lef: $(VIEWS_DB) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=lef $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/lef.log $(VIEWS_SCRIPT)

$(VIEWS_BUILD)/pic_top.v $(VIEWS_BUILD)/pic_top_pg.v &: $(VIEWS_DB) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=netlist $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/netlist.log $(VIEWS_SCRIPT)

$(VIEWS_BUILD)/pic_top_%.spef: $(VIEWS_DB) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=spef VIEW_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/spef_$*.log $(VIEWS_SCRIPT)

# one session for each mode and corner, with only that corner's libraries loaded
define views_liberty
$(VIEWS_MODEL)/pic_top_$(1)_$(2)_nominal.lib $(VIEWS_MODEL)/pic_top_$(1)_$(2)_input_slacks.tsv &: $(VIEWS_DB) \
		$(VIEWS_BUILD)/pic_top_$(2).spef constraints/pic_$(1).sdc $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=liberty VIEW_MODE=$(1) VIEW_CORNER=$(2) $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/liberty_$(1)_$(2).log $(VIEWS_SCRIPT)

# write_timing_model gives nominal setup and hold, so the slack that each input loses to the
# derates in that session is added to its checks
$(VIEWS_BUILD)/pic_top_$(1)_$(2).lib: $(VIEWS_MODEL)/pic_top_$(1)_$(2)_nominal.lib \
		$(VIEWS_MODEL)/pic_top_$(1)_$(2)_input_slacks.tsv scripts/liberty_ocv.py
	python3 scripts/liberty_ocv.py --model $$< --slacks $$(word 2,$$^) --out $$@

# read back in OpenSTA through a shell that instantiates the model, and in Yosys
$(VIEWS_BUILD)/pic_top_$(1)_$(2).lib.ok: $(VIEWS_BUILD)/pic_top_$(1)_$(2).lib $(VIEWS_SCRIPT)
	VIEW=check VIEW_MODE=$(1) VIEW_CORNER=$(2) sta -no_init -no_splash -exit $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/check_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(VIEWS_LOGS)/check_$(1)_$(2).log; exit 1; }
	yosys -q -l $(VIEWS_LOGS)/yosys_$(1)_$(2).log -p "read_liberty -lib $$<"
	grep "ports with\|worst slack" $(VIEWS_LOGS)/check_$(1)_$(2).log | tee $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(mode),$(corner)))))

# one hand-off SDC for each mode and corner, because the budgets count from the registers'
# clock arrival, which the SDC gives against the clock ports with that corner's insertion
define views_sdc
$(VIEWS_BUILD)/pic_$(1)_$(2).sdc: $(VIEWS_DB) $(VIEWS_BUILD)/pic_top_$(2).spef constraints/pic_$(1).sdc $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_$(1)_$(2).log $(VIEWS_SCRIPT)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(mode),$(corner)))))

# scan chains as they stand in the final database, checked against the stitching's report
$(VIEWS_BUILD)/pic_top_scan_traced.json: $(VIEWS_DB) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=scan $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/scan.log $(VIEWS_SCRIPT)

$(VIEWS_BUILD)/pic_top_scan.def $(VIEWS_BUILD)/pic_top_scan_chains.json &: $(VIEWS_BUILD)/pic_top_scan_traced.json \
		$(FLOW_BUILD)/6_scan_chains.json scripts/scan_description.py
	python3 scripts/scan_description.py --traced $< --stitched $(FLOW_BUILD)/6_scan_chains.json \
		--def $(VIEWS_BUILD)/pic_top_scan.def --list $(VIEWS_BUILD)/pic_top_scan_chains.json

# the project's check of the views: models against flat timing, with no flat path at a port
# that the model leaves without arcs, SDC on the delivered netlist, SPEF corners, LEF against
# the database and the GDS, and the scan description
VIEWS_CHECK = python3 scripts/check_views.py --views $(VIEWS_BUILD) --db $(VIEWS_DB) \
	--stitched $(FLOW_BUILD)/6_scan_chains.json --jobs $(VIEWS_CHECK_JOBS)
VIEWS_BAD = $(VIEWS_BUILD)/bad
# single-threaded timing sessions run side by side
VIEWS_CHECK_JOBS ?= 4

.PHONY: check-views check-views-bad
check-views: $(VIEWS_FILES)
	$(VIEWS_CHECK) --work $(VIEWS_BUILD)/check $(if $(filter final,$(VIEWS_STAGE)),--nominal-spef $(FLOW_BUILD)/13_final.spef)

# Each bad view must fail its own item: an SDC that names a pin the netlist lacks, a LEF with a
# moved pin, an open layer and a TopMetal2 shape, a GDS with a TopMetal2 strap, a model with a
# wrong clock-to-output arc, a model without the block's OCV in its input checks, a model that
# drops the arcs of a timed input and a scan DEF that drops a cell.
VIEWS_OCV_BAD = $(VIEWS_MODEL)/pic_top_func_fast_nominal.lib $(VIEWS_MODEL)/pic_top_func_fast_input_slacks.tsv
check-views-bad: $(VIEWS_FILES) $(VIEWS_OCV_BAD)
	@mkdir -p $(VIEWS_BAD)
	@set -e; \
	expect() { \
		item=$$1; failing=$$2; shift 2; \
		if $(VIEWS_CHECK) --work $(VIEWS_BAD)/check "$$@" > $(VIEWS_BAD)/$$item.log 2>&1; then \
			echo "FAIL the check passed a bad $$item"; exit 1; \
		fi; \
		grep "^FAIL $$failing" $(VIEWS_BAD)/$$item.log || { echo "FAIL no $$failing item failed"; tail -3 $(VIEWS_BAD)/$$item.log; exit 1; }; \
	}; \
	expect sdc "sdc" --items sdc --modes func --corners slow --sdc func:slow:tests/cases/views_sdc_bad/pic_func_slow.sdc; \
	sed -f tests/cases/views_lef_bad/pic_top.lef.sed $(VIEWS_BUILD)/pic_top.lef > $(VIEWS_BAD)/pic_top.lef; \
	expect lef "lef" --items lef --lef $(VIEWS_BAD)/pic_top.lef; \
	python3 tests/cases/views_gds_bad/topmetal2.py $(VIEWS_BUILD)/pic_top.gds $(VIEWS_BAD)/pic_top.gds; \
	expect gds "gds" --items gds --gds $(VIEWS_BAD)/pic_top.gds; \
	mkdir -p $(VIEWS_BAD)/liberty; \
	for file in $(VIEWS_BUILD)/pic_top_slow.spef $(VIEWS_BUILD)/pic_top.v; do ln -sf $$(realpath $$file) $(VIEWS_BAD)/liberty/; done; \
	sed -f tests/cases/views_liberty_bad/pic_top_func_slow.lib.sed $(VIEWS_BUILD)/pic_top_func_slow.lib > $(VIEWS_BAD)/liberty/pic_top_func_slow.lib; \
	expect liberty "liberty func slow clock to output max, model without derates" --items liberty --modes func --corners slow --views $(VIEWS_BAD)/liberty; \
	mkdir -p $(VIEWS_BAD)/ocv $(VIEWS_BAD)/arcs; \
	for file in $(VIEWS_BUILD)/pic_top_fast.spef $(VIEWS_BUILD)/pic_top.v; do ln -sf $$(realpath $$file) $(VIEWS_BAD)/ocv/; done; \
	sed -f tests/cases/views_ocv_bad/pic_top_func_fast_input_slacks.tsv.sed $(word 2,$(VIEWS_OCV_BAD)) > $(VIEWS_BAD)/ocv/input_slacks.tsv; \
	python3 scripts/liberty_ocv.py --model $(word 1,$(VIEWS_OCV_BAD)) --slacks $(VIEWS_BAD)/ocv/input_slacks.tsv --out $(VIEWS_BAD)/ocv/pic_top_func_fast.lib; \
	expect ocv "liberty func fast input setup" --items liberty --modes func --corners fast --views $(VIEWS_BAD)/ocv; \
	for file in $(VIEWS_BUILD)/pic_top_slow.spef $(VIEWS_BUILD)/pic_top.v; do ln -sf $$(realpath $$file) $(VIEWS_BAD)/arcs/; done; \
	sed -f tests/cases/views_arcs_bad/pic_top_func_slow.lib.sed $(VIEWS_BUILD)/pic_top_func_slow.lib > $(VIEWS_BAD)/arcs/pic_top_func_slow.lib; \
	expect arcs "liberty func slow ports without arcs" --items liberty --modes func --corners slow --views $(VIEWS_BAD)/arcs; \
	sed -f tests/cases/views_scan_bad/pic_top_scan.def.sed $(VIEWS_BUILD)/pic_top_scan.def > $(VIEWS_BAD)/pic_top_scan.def; \
	expect scan "scan" --items scan --scan-def $(VIEWS_BAD)/pic_top_scan.def; \
	echo "PASS every bad view was rejected"

# The views that a chip team reads as text are committed under views/, and sign-off's rebuilt
# check compares them with the ones built here.
VIEWS_TEXT := pic_top.lef $(notdir $(VIEWS_LIBS) $(VIEWS_SDC)) pic_top_scan.def
.PHONY: views-text
views-text: $(addprefix $(VIEWS_BUILD)/,$(VIEWS_TEXT))
	@mkdir -p views
	cp $^ views/
