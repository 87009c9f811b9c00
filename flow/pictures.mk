# layout and placement density pictures of the final database
FLOW_BUILD ?= build/flow
PICTURES_DB ?= $(FLOW_BUILD)/pic_final.odb
PICTURES_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)

# The database is tested, not made a prerequisite, because its rule would take make through
# the whole flow. The pictures name the run that made it, which make cannot know, so
# PICTURES_RUN must be given (make pictures PICTURES_RUN=signoff_clean).
.PHONY: pictures
pictures:
	@test -f $(PICTURES_DB) || { echo "pictures: no $(PICTURES_DB), run make flow-final first"; exit 1; }
	@test -n "$(PICTURES_RUN)" || { echo "pictures: set PICTURES_RUN to the run that made $(PICTURES_DB)"; exit 1; }
	openroad -python -no_init -no_splash -exit flow/layout_picture.py --database $(PICTURES_DB) \
	  --run $(PICTURES_RUN) --commit $(PICTURES_COMMIT) --layout runs/layout.png --density runs/density.png

# spare cells by kind, checked against the plan
.PHONY: spare-picture
spare-picture:
	@test -f $(PICTURES_DB) || { echo "spare-picture: no $(PICTURES_DB), run make flow-final first"; exit 1; }
	@test -n "$(PICTURES_RUN)" || { echo "spare-picture: set PICTURES_RUN to the run that made $(PICTURES_DB)"; exit 1; }
	openroad -python -no_init -no_splash -exit flow/spare_picture.py --database $(PICTURES_DB) --plan flow/spares.csv \
	  --run $(PICTURES_RUN) --commit $(PICTURES_COMMIT) --picture runs/spares.png

# Spare cells and revision pairs on a final database, checked without a picture. The broken
# copy has a buffer on one revision bit and one spare gate less, and must fail.
CHECKS_DB ?= build/flow/pic_final.odb

.PHONY: check-spares check-spares-bad
check-spares:
	@test -f $(CHECKS_DB) || { echo "check-spares: no $(CHECKS_DB)"; exit 1; }
	openroad -python -no_init -no_splash -exit flow/spare_picture.py --database $(CHECKS_DB) --plan flow/spares.csv

check-spares-bad:
	@test -f $(CHECKS_DB) || { echo "check-spares-bad: no $(CHECKS_DB)"; exit 1; }
	@work=$$(mktemp -d) && trap 'rm -rf '"$$work" EXIT && \
	SPARES_DB=$(CHECKS_DB) SPARES_BAD_DB=$$work/broken.odb openroad -no_init -no_splash -exit flow/spares_break.tcl \
	  > $$work/break.log 2>&1 || { cat $$work/break.log; echo "check-spares-bad: cannot break $(CHECKS_DB)"; exit 1; }; \
	grep "spares break:" $$work/break.log; \
	if openroad -python -no_init -no_splash -exit flow/spare_picture.py --database $$work/broken.odb \
	  --plan flow/spares.csv > $$work/check.log 2>&1; then \
	  cat $$work/check.log; echo "check-spares-bad: the check passed a broken database"; exit 1; fi; \
	cat $$work/check.log; \
	grep -q "buffers the bit" $$work/check.log && grep -q "planned" $$work/check.log || \
	  { echo "check-spares-bad: the check failed for another reason"; exit 1; }; \
	echo "check-spares-bad: the broken database fails as it should"
