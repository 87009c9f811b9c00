# release 1.3's hand-off views, sign-off and project checks, on the ECO's final database

ECO_VIEWS := $(BUILD)/views_eco
ECO_CHECKS := $(BUILD)/checks_eco
# The database and GDS are named on the command line: the main make exports VIEWS_DB of release
# 1.2's database, which the views' own default would not override.
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory -f flow/views.mk FLOW_BUILD=$(ECO_FLOW) VIEWS_BUILD=$(ECO_VIEWS) \
	VIEWS_DB=$(ECO_FLOW)/pic_final.odb VIEWS_GDS=$(ECO_FLOW)/pic_final.gds VIEWS_STAGE=final NUM_THREADS=$(NUM_THREADS)
ECO_VIEWS_TEXT := pic_top.lef pic_top_func_slow.lib pic_top_func_fast.lib pic_top_shift_slow.lib \
	pic_top_shift_fast.lib pic_func_slow.sdc pic_func_fast.sdc pic_shift_slow.sdc pic_shift_fast.sdc pic_top_scan.def

.PHONY: eco-views eco-views-text eco-check-views eco-project-checks signoff-eco

# the views, the scan check and the view check read the chains under the flow's own name
$(ECO_FLOW)/6_scan_chains.json: $(ECO_FLOW)/eco_scan_chains.json
	cp $< $@

eco-views: $(ECO_FLOW)/pic_final.gds $(ECO_FLOW)/6_scan_chains.json
	$(ECO_VIEWS_MAKE) views

# the views that a chip team reads as text, committed beside those of release 1.2
eco-views-text: eco-views
	@mkdir -p views/eco
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEWS_TEXT)) views/eco/

eco-check-views:
	$(ECO_VIEWS_MAKE) check-views check-views-bad

eco-project-checks:
	$(MAKE) --no-print-directory project-checks FLOW_BUILD=$(ECO_FLOW) CHECKS_BUILD=$(ECO_CHECKS) \
		CHECKS_DB=$(ECO_FLOW)/pic_final.odb SPEF=$(ECO_VIEWS)/pic_top_slow.spef \
		BENCH_ROOT=$(ECO_SRC) RTL_FILELIST=$(ECO_SRC)/files.f
	python3 scripts/check_sram_pins.py $(ECO_FLOW)/1_synth.v

signoff-eco: eco-views
	$(SIGNOFF) run signoff/pic_eco.toml -j $(NUM_THREADS) --out build/signoff/pic_eco $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) eco-project-checks || status=1; \
	$(MAKE) eco-check-views || status=1; \
	exit $$status

# every run of release 1.3's bench on the patched RTL, the new ones included
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BUILD=build

# layout and density pictures of release 1.3's final database, and where the ECO changed release
# 1.2's cells (PICTURES_RUN names the run that made the database)
.PHONY: eco-pictures
eco-pictures:
	@test -f $(ECO_FLOW)/pic_final.odb || { echo "eco-pictures: no $(ECO_FLOW)/pic_final.odb, run make eco-final first"; exit 1; }
	@test -n "$(PICTURES_RUN)" || { echo "eco-pictures: set PICTURES_RUN to the run that made $(ECO_FLOW)/pic_final.odb"; exit 1; }
	openroad -python -no_init -no_splash -exit flow/layout_picture.py --database $(ECO_FLOW)/pic_final.odb \
	  --run $(PICTURES_RUN) --commit $(PICTURES_COMMIT) --layout runs/layout_1_3.png --density runs/density_1_3.png
	openroad -python -no_init -no_splash -exit eco/eco_picture.py --base $(ECO_BASE)/pic_final.odb \
	  --eco $(ECO_FLOW)/pic_final.odb --run $(PICTURES_RUN) --commit $(PICTURES_COMMIT) --picture runs/eco_cells_1_3.png
