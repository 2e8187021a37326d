HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_FINAL ?= build/lrj_tile/final
HANDOFF_TILE_VIEWS ?= build/lrj_tile/views
HANDOFF_TOP_FINAL ?= build/lrj_top/final
HANDOFF_TILE_SIGNOFF ?= build/signoff/lrj_tile.full
HANDOFF_TOP_SIGNOFF ?= build/signoff/lrj_top.full
HANDOFF_SDC_DIR ?= constraints
HANDOFF_MODES ?= func shift
# ASAP7 has one extraction rule set, so the SPEF of every corner is taken from
# sign-off's parasitics folder rather than extracted again
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_TILES ?= 12
# run number from the table of runs, else the commit
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
# sign-off verdicts that may be handed off
HANDOFF_VERDICTS ?= PASS

handoff_out = $(patsubst %/,%,$(HANDOFF_DIR))
handoff_new = $(handoff_out).partial

# sha256 recorded by a sign-off report
handoff_recorded = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' $(1)/report.json $(2) 2>/dev/null
handoff_signed = [[ "$$($(call handoff_recorded,$(1),$(2)))" == "$$(sha256sum < $(3) | cut -c1-64)" ]] \
  || { echo "handoff: $(3) is not the $(2) that $(1) judged"; bad=1; };
handoff_verdict = verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1)/report.json 2>/dev/null) || verdict=unreadable; \
  [[ " $(HANDOFF_VERDICTS) " == *" $$verdict "* ]] || { echo "handoff: $(1) says $$verdict, not $(HANDOFF_VERDICTS)"; bad=1; };
# recorded path and handed-off file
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

# Nothing is rebuilt and no source is a prerequisite, so make signoff must run
# first. Every file must be the one that sign-off judged.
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

# The SDC above needs a sign-off helper that the chip team lacks, so each
# level, mode and corner also gets the SDC as OpenROAD resolves it. The
# reference register moves between corners, hence one file per corner.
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
