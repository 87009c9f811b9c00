NUM_THREADS ?= 8
FLOW_BUILD ?= build/flow
FILELIST ?= rtl/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SDC_FUNC ?= constraints/pic_func.sdc
SDC_SHIFT ?= constraints/pic_shift.sdc
CLOCK_PERIOD_NS ?= 8.138

# floorplan
DIE_WIDTH_UM ?= 3195.36
DIE_HEIGHT_UM ?= 1081.08
CORE_MARGIN_UM ?= 10
MACRO_SPACING_UM ?= 4.8
MACRO_HALO_UM ?= 12
SAMPLE_GAP_UM ?= 120

# placement
PLACE_DENSITY ?= 0.60
PIN_REGISTER_PADDING_SITES ?= 6
PIN_REGISTER_BAND_UM ?= 60
SCAN_CHAINS ?= 6

# Within a window the chain keeps the flops of one clock gate together. A shift path between two
# gates' branches carries their skew, and build flow_2_0_d spent 0.25 tree-stage hold cells
# on each of its 1,270 crossings. Windows of 400 um cut the crossings to about 680 for 10% more
# scan wire (runs/flow_2_0.rst).
SCAN_WINDOW_UM ?= 400

export NUM_THREADS FLOW_BUILD FILELIST PLATFORM_DIR SRAM_DIR SRAM_MACROS SDC_FUNC SDC_SHIFT \
	CLOCK_PERIOD_NS DIE_WIDTH_UM DIE_HEIGHT_UM CORE_MARGIN_UM MACRO_SPACING_UM MACRO_HALO_UM SAMPLE_GAP_UM \
	PLACE_DENSITY PIN_REGISTER_PADDING_SITES PIN_REGISTER_BAND_UM SCAN_CHAINS SCAN_WINDOW_UM
export FLOW_DIR := flow

# Stages depend on the content of their inputs: each input has a digest file that is
# rewritten only when the digest changes, so a touched but unchanged file reruns nothing.
FLOW_DIGESTS := $(FLOW_BUILD)/digest
digest = $(patsubst %,$(FLOW_DIGESTS)/%.md5,$(1))

$(FLOW_DIGESTS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# digests and settings are kept between runs, since their dates carry the comparison
.PRECIOUS: $(FLOW_DIGESTS)/%.md5 $(FLOW_BUILD)/settings/%.txt

# Each stage also depends on the values of the settings that it reads, kept in a file of its
# own, so that a changed value reruns that stage and the ones after it.
synth_SETTINGS = FILELIST PLATFORM_DIR SRAM_DIR SRAM_MACROS CLOCK_PERIOD_NS
openroad_SETTINGS = NUM_THREADS PLATFORM_DIR SRAM_DIR SRAM_MACROS
floorplan_SETTINGS = $(openroad_SETTINGS) DIE_WIDTH_UM DIE_HEIGHT_UM CORE_MARGIN_UM MACRO_SPACING_UM MACRO_HALO_UM SAMPLE_GAP_UM
global_SETTINGS = $(openroad_SETTINGS) PLACE_DENSITY MACRO_HALO_UM PIN_REGISTER_PADDING_SITES PIN_REGISTER_BAND_UM
stitch_SETTINGS = $(openroad_SETTINGS) SCAN_CHAINS SCAN_WINDOW_UM
settings = $(FLOW_BUILD)/settings/$(1).txt

$(FLOW_BUILD)/settings/%.txt: FORCE
	@mkdir -p $(dir $@)
	@rm -f $@.new; $(foreach name,$($*_SETTINGS),echo '$(name)=$($(name))' >> $@.new;) \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

RTL_FILES = $(filter %.sv %.v,$(shell cat $(FILELIST) 2>/dev/null))
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

# stages
$(FLOW_BUILD)/1_synth.v: $(call digest,$(FILELIST) $(RTL_FILES) flow/synth.tcl $(call settings,synth))
	@mkdir -p $(FLOW_BUILD)
	yosys -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(call digest,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/load.tcl $(SDC_FUNC) $(call settings,floorplan))
	$(OPENROAD) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_grid.odb: $(call digest,$(FLOW_BUILD)/2_floorplan.odb flow/grid.tcl flow/load.tcl $(call settings,openroad))
	$(OPENROAD) -log $(FLOW_BUILD)/3_grid.log flow/grid.tcl

$(FLOW_BUILD)/4_scan.odb: $(call digest,$(FLOW_BUILD)/3_grid.odb flow/scan_replace.tcl flow/load.tcl $(call settings,openroad))
	$(OPENROAD) -log $(FLOW_BUILD)/4_scan.log flow/scan_replace.tcl

$(FLOW_BUILD)/5_global.odb: $(call digest,$(FLOW_BUILD)/4_scan.odb flow/global_place.tcl flow/pins.csv flow/load.tcl $(SDC_FUNC) $(call settings,global))
	$(OPENROAD) -log $(FLOW_BUILD)/5_global.log flow/global_place.tcl

$(FLOW_BUILD)/6_stitch.odb: $(call digest,$(FLOW_BUILD)/5_global.odb flow/scan_stitch.tcl flow/load.tcl $(call settings,stitch))
	$(OPENROAD) -log $(FLOW_BUILD)/6_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/7_placed.odb: $(call digest,$(FLOW_BUILD)/6_stitch.odb flow/place_repair.tcl flow/spares.tcl flow/spares.csv \
		flow/id_pairs.tcl flow/load.tcl $(SDC_FUNC) $(call settings,openroad))
	$(OPENROAD) -log $(FLOW_BUILD)/7_placed.log flow/place_repair.tcl

.PHONY: synth floorplan grid global-place place check-floorplan check-floorplan-bad
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
grid: $(FLOW_BUILD)/3_grid.odb
global-place: $(FLOW_BUILD)/5_global.odb
place: $(FLOW_BUILD)/7_placed.odb

check-floorplan: $(FLOW_BUILD)/7_placed.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)

# the checker must reject a floorplan that breaks its targets
check-floorplan-bad:
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad; test $$? -eq 1

