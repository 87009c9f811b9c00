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
