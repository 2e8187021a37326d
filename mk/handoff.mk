# Hand-off of both levels to the chip team, in one folder with a manifest.
#
# It copies what the sign-off runs judged and rebuilds nothing: no source below
# is a prerequisite, so run `make signoff` first. Before copying, each database,
# view and SDC must have the sha256 that its sign-off report recorded, and each
# netlist must be the one that sign-off exported from the judged database. The
# folder is made as HANDOFF_DIR.partial and takes its name once the own check
# (scripts/handoff_check.py) has passed and the manifest is written.
#
# SPEF: the hand-off takes the sign-off runs' extraction, the one that was
# signed off, rather than extracting each corner again: ASAP7 has one set of
# rules (rcx_patterns.rules, no per-corner sets), so sign-off's SS, TT and FF
# are one extraction, with the kit's via resistances, and an extraction here
# would repeat it (the flow's final.spef equals it but for its date).
HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_FINAL ?= build/lrj_tile/final
HANDOFF_TILE_VIEWS ?= build/lrj_tile/views
HANDOFF_TOP_FINAL ?= build/lrj_top/final
HANDOFF_TILE_SIGNOFF ?= build/signoff/lrj_tile.full
HANDOFF_TOP_SIGNOFF ?= build/signoff/lrj_top.full
HANDOFF_SDC_DIR ?= constraints
HANDOFF_MODES ?= func shift
# sign-off's extraction corners for ASAP7, as in its parasitics folder
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_TILES ?= 12
# the run that made the databases, as runs/index.rst numbers it; default the commit
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
# sign-off verdicts that may be handed off
HANDOFF_VERDICTS ?= PASS

handoff_out = $(patsubst %/,%,$(HANDOFF_DIR))
handoff_new = $(handoff_out).partial

# the sha256 that a sign-off report recorded for an input, by its path in the project
handoff_recorded = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' $(1)/report.json $(2) 2>/dev/null
handoff_signed = [[ "$$($(call handoff_recorded,$(1),$(2)))" == "$$(sha256sum < $(3) | cut -c1-64)" ]] \
  || { echo "handoff: $(3) is not the $(2) that $(1) judged"; bad=1; };
handoff_verdict = verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1)/report.json 2>/dev/null) || verdict=unreadable; \
  [[ " $(HANDOFF_VERDICTS) " == *" $$verdict "* ]] || { echo "handoff: $(1) says $$verdict, not $(HANDOFF_VERDICTS)"; bad=1; };
# file pairs: the path that the report records, the file handed off
handoff_tile_signed = build/lrj_tile/final/final.odb:$(HANDOFF_TILE_FINAL)/final.odb \
  build/lrj_tile/final/final.gds:$(HANDOFF_TILE_FINAL)/final.gds \
  $(foreach mode,$(HANDOFF_MODES),constraints/lrj_tile.$(mode).sdc:$(HANDOFF_SDC_DIR)/lrj_tile.$(mode).sdc)
handoff_top_signed = build/lrj_top/final/final.odb:$(HANDOFF_TOP_FINAL)/final.odb \
  build/lrj_top/final/final.gds:$(HANDOFF_TOP_FINAL)/final.gds \
  build/lrj_tile/final/final.gds:$(HANDOFF_TILE_FINAL)/final.gds \
  build/lrj_tile/views/lrj_tile.lef:$(HANDOFF_TILE_VIEWS)/lrj_tile.lef \
  $(foreach corner,ss tt ff,build/lrj_tile/views/lrj_tile_$(corner).lib:$(HANDOFF_TILE_VIEWS)/lrj_tile_$(corner).lib) \
  build/signoff/lrj_tile.full/report.json:$(HANDOFF_TILE_SIGNOFF)/report.json \
  $(foreach mode,$(HANDOFF_MODES),constraints/lrj_top.$(mode).sdc:$(HANDOFF_SDC_DIR)/lrj_top.$(mode).sdc)
handoff_pairs = $(foreach pair,$(2),$(call handoff_signed,$(1),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))

handoff:
	$(if $(handoff_out),,$(error HANDOFF_DIR is empty))
	@for dir in $(handoff_out) $(handoff_new); do \
	  [[ ! -e $$dir || -e $$dir/MANIFEST || -e $$dir/.partial ]] || { echo "handoff: $$dir is not a hand-off folder, left alone"; exit 1; }; \
	done
	rm -rf $(handoff_out) $(handoff_new)
	@bad=0; \
	  $(foreach run,$(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TOP_SIGNOFF),$(call handoff_verdict,$(run))) \
	  $(call handoff_pairs,$(HANDOFF_TILE_SIGNOFF),$(handoff_tile_signed)) \
	  $(call handoff_pairs,$(HANDOFF_TOP_SIGNOFF),$(handoff_top_signed)) \
	  cmp $(HANDOFF_TILE_FINAL)/final.v $(HANDOFF_TILE_SIGNOFF)/layout/final.v || bad=1; \
	  cmp $(HANDOFF_TOP_FINAL)/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v || bad=1; \
	  (( ! bad )) || { echo "handoff: not the files that sign-off judged; nothing handed off"; exit 1; }
	@echo "handoff: the databases, views and SDC are those that $(HANDOFF_TILE_SIGNOFF) and $(HANDOFF_TOP_SIGNOFF) judged"

	mkdir -p $(handoff_new)/lrj_tile $(handoff_new)/lrj_top
	touch $(handoff_new)/.partial
	cp $(HANDOFF_TILE_FINAL)/final.gds $(handoff_new)/lrj_tile/lrj_tile.gds
	cp $(HANDOFF_TILE_VIEWS)/lrj_tile.lef $(HANDOFF_TILE_VIEWS)/lrj_tile_{ss,tt,ff}.lib $(handoff_new)/lrj_tile/
	cp $(HANDOFF_TILE_FINAL)/final.v $(handoff_new)/lrj_tile/lrj_tile.v
	cp $(HANDOFF_TOP_FINAL)/final.gds $(handoff_new)/lrj_top/lrj_top.gds
	cp $(HANDOFF_TOP_FINAL)/final.v $(handoff_new)/lrj_top/lrj_top.v
	cp $(HANDOFF_TILE_FINAL)/final.v $(handoff_new)/lrj_top/lrj_tile.v
	for level in lrj_tile lrj_top; do \
	  signoff=$$([[ $$level == lrj_tile ]] && echo $(HANDOFF_TILE_SIGNOFF) || echo $(HANDOFF_TOP_SIGNOFF)); \
	  for corner in $(HANDOFF_CORNERS); do cp $$signoff/parasitics/$$corner.spef $(handoff_new)/$$level/$${level}_$${corner,,}.spef; done; \
	  for mode in $(HANDOFF_MODES); do cp $(HANDOFF_SDC_DIR)/$$level.$$mode.sdc $(handoff_new)/$$level/; done; \
	done

	cd $(handoff_new) && $(KLAYOUT_PYTHON) $(CURDIR)/scripts/handoff_check.py --tiles $(HANDOFF_TILES) \
	  lrj_tile/lrj_tile.gds lrj_top/lrj_top.gds lrj_tile/lrj_tile.v lrj_top/lrj_top.v 2>&1 | tee handoff_check.log

# The SDC above counts port budgets from the mean clock arrival through a
# helper that the chip team does not have. Each level, mode and corner
# therefore also gets the constraints as OpenROAD holds them after reading
# that SDC on the final database and that corner's SPEF, written out by
# write_sdc with the register nearest the mean as reference pin, and read back
# by a fresh sta. Each file carries its own corner's arrival, because that
# register moves between corners (the top of run 31 in func mode: the one
# chosen at FF sits 8.4 ps from the SS mean).
	for level in lrj_tile lrj_top; do \
	  final=$$([[ $$level == lrj_tile ]] && echo $(HANDOFF_TILE_FINAL) || echo $(HANDOFF_TOP_FINAL)); \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      export HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$${corner,,} \
	        HANDOFF_FOLDER=$(handoff_new) HANDOFF_DATABASE=$$final/final.odb; \
	      $(OPENROAD) -threads $(THREADS) scripts/handoff_sdc.tcl; \
	      sta -no_splash -exit scripts/handoff_sdc.tcl; \
	    done; \
	  done; \
	done 2>&1 | tee $(handoff_new)/handoff_sdc.log

	{ echo "# lrj hand-off, made by make handoff at $$(date -u +%FT%TZ)"; \
	  echo "# commit $$(git rev-parse HEAD), tree $$(changed=$$(git status --porcelain | wc -l); \
	    (( changed )) && echo "not clean ($$changed paths changed or untracked)" || echo clean)"; \
	  echo "# run $(HANDOFF_RUN)"; \
	  echo "# from $(HANDOFF_TILE_FINAL) $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_FINAL) $(HANDOFF_SDC_DIR)"; \
	  for report in $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TOP_SIGNOFF); do \
	    echo "# sign-off $$report: $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report/report.json)"; \
	  done; \
	  echo "# SPEF at $(HANDOFF_CORNERS): the sign-off runs' extraction, one rules set for ASAP7"; \
	  echo "# own check: $$(tail -n 1 $(handoff_new)/handoff_check.log) (handoff_check.log)"; \
	  echo "# resolved SDC at $(HANDOFF_CORNERS): $$(grep -c '^CHECK PASS' $(handoff_new)/handoff_sdc.log) read back by sta without a warning (handoff_sdc.log)"; \
	  echo "# in this folder, sha256sum -c MANIFEST checks each file below"; \
	  cd $(handoff_new) && find . -type f ! -name .partial ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum; \
	} > $(handoff_new)/MANIFEST.new
	mv $(handoff_new)/MANIFEST.new $(handoff_new)/MANIFEST
	rm $(handoff_new)/.partial
	mv $(handoff_new) $(handoff_out)
	@echo "handoff: $(handoff_out) holds $$(grep -c -v '^#' $(handoff_out)/MANIFEST) files, listed in $(handoff_out)/MANIFEST"
