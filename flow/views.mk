# hand-off views, built from the final database by default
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
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/pic_top_$(mode)_$(corner).lib))
VIEWS_FILES := $(VIEWS_BUILD)/pic_top.gds $(VIEWS_BUILD)/pic_top.lef $(VIEWS_BUILD)/pic_top.v \
	$(VIEWS_BUILD)/pic_top_pg.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/pic_top_$(corner).spef) \
	$(VIEWS_LIBS) $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/pic_$(mode).sdc)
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
$(VIEWS_BUILD)/pic_top_$(1)_$(2).lib: $(VIEWS_DB) $(VIEWS_BUILD)/pic_top_$(2).spef constraints/pic_$(1).sdc $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=liberty VIEW_MODE=$(1) VIEW_CORNER=$(2) $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/liberty_$(1)_$(2).log $(VIEWS_SCRIPT)

# read back in OpenSTA through a shell that instantiates the model, and in Yosys
$(VIEWS_BUILD)/pic_top_$(1)_$(2).lib.ok: $(VIEWS_BUILD)/pic_top_$(1)_$(2).lib $(VIEWS_SCRIPT)
	VIEW=check VIEW_MODE=$(1) VIEW_CORNER=$(2) sta -no_init -no_splash -exit $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/check_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(VIEWS_LOGS)/check_$(1)_$(2).log; exit 1; }
	yosys -q -l $(VIEWS_LOGS)/yosys_$(1)_$(2).log -p "read_liberty -lib $$<"
	grep "ports with\|worst slack" $(VIEWS_LOGS)/check_$(1)_$(2).log | tee $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(mode),$(corner)))))

$(VIEWS_BUILD)/pic_%.sdc: $(VIEWS_DB) $(VIEWS_BUILD)/pic_top_slow.spef constraints/pic_%.sdc $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=sdc VIEW_MODE=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_$*.log $(VIEWS_SCRIPT)
