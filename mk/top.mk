# top back end: repair, clock tree and global routing
backend_session ?= $(session) flow/common/backend.tcl

top_clock_reports := $(foreach stage,cts route,$(foreach corner,ss ff,build/lrj_top/reports/$(stage)_clock_$(corner).rpt))

top: build/lrj_top/final/final.gds build/lrj_top/final/lrj_top.png $(top_clock_reports)

# The tile's Liberty views time every repair, so each top stage that repairs
# is redone when their content changes.
build/lrj_top/stamps/place: $(block_views_lrj_top) flow/lrj_top/setup.tcl

build/lrj_top/stamps/cts: build/lrj_top/place.odb flow/lrj_top/cts.tcl flow/lrj_top/clock.tcl flow/lrj_top/setup.tcl constraints/lrj_top.func.sdc $(block_views_lrj_top) $(backend_session) FORCE
	$(stamp)

build/lrj_top/cts.odb: build/lrj_top/stamps/cts
	BLOCK=lrj_top $(OPENROAD) flow/lrj_top/cts.tcl > build/lrj_top/logs/cts.log 2>&1

build/lrj_top/stamps/groute: build/lrj_top/cts.odb flow/groute.tcl flow/lrj_top/groute.tcl flow/lrj_top/clock.tcl flow/lrj_top/setup.tcl constraints/lrj_top.func.sdc $(block_views_lrj_top) $(backend_session) FORCE
	$(stamp)

build/lrj_top/groute.odb: build/lrj_top/stamps/groute
	BLOCK=lrj_top $(OPENROAD) flow/groute.tcl > build/lrj_top/logs/groute.log 2>&1

build/lrj_top/stamps/route: build/lrj_top/groute.odb flow/route.tcl $(backend_session) FORCE
	$(stamp)

# The top's detailed route is most of its run and takes the whole machine; its
# thread count is pinned, since the router's result follows it.
TOP_ROUTE_THREADS ?= 14
build/lrj_top/route.odb build/lrj_top/route.spef &: build/lrj_top/stamps/route
	THREADS=$(TOP_ROUTE_THREADS) BLOCK=lrj_top $(OPENROAD) flow/route.tcl > build/lrj_top/logs/route.log 2>&1

# last fixes on the routed database; a session that stops on a pin without
# access point (status 3) is run again fresh, at most four times
build/lrj_top/stamps/eco: build/lrj_top/route.odb build/lrj_top/route.spef flow/lrj_top/eco.tcl flow/lrj_top/eco_clock.tcl flow/lrj_top/abutment.tcl flow/common/eco.tcl flow/lrj_top/clock.tcl flow/lrj_top/setup.tcl constraints/lrj_top.func.sdc $(block_views_lrj_top) $(backend_session) FORCE
	$(stamp)

build/lrj_top/eco.odb: build/lrj_top/stamps/eco
	rm -f build/lrj_top/eco_access.nets
	for attempt in 1 2 3 4; do \
	  BLOCK=lrj_top $(OPENROAD) flow/lrj_top/eco.tcl > build/lrj_top/logs/eco.log 2>&1 && break; \
	  status=$$?; cp build/lrj_top/logs/eco.log build/lrj_top/logs/eco_attempt$$attempt.log; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then exit $$status; fi; \
	done

# fill, hand-off files and parasitics
build/lrj_top/stamps/final: build/lrj_top/eco.odb flow/final.tcl flow/lrj_top/setup.tcl constraints/lrj_top.func.sdc $(block_views_lrj_top) $(backend_session) FORCE
	$(stamp)

build/lrj_top/final/final.odb build/lrj_top/final/final.def build/lrj_top/final/final.v &: build/lrj_top/stamps/final
	BLOCK=lrj_top $(OPENROAD) flow/final.tcl > build/lrj_top/logs/final.log 2>&1

# the tile's copies of the standard cells are then shared with the top's
build/lrj_top/final/final.gds: build/lrj_top/final/final.def build/lrj_tile/views/lrj_tile.lef build/lrj_tile/final/final.gds flow/stream.py flow/lrj_top/share_cells.py
	$(KLAYOUT_PYTHON) flow/stream.py $< build/lrj_top/final/streamed.gds build/lrj_tile/views/lrj_tile.lef build/lrj_tile/final/final.gds > build/lrj_top/logs/stream.log 2>&1
	$(KLAYOUT_PYTHON) flow/lrj_top/share_cells.py build/lrj_top/final/streamed.gds $@ >> build/lrj_top/logs/stream.log 2>&1
	rm build/lrj_top/final/streamed.gds

build/lrj_top/final/lrj_top.png: build/lrj_top/final/final.gds flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py $< $@ 1600 > build/lrj_top/logs/picture.log 2>&1

# Bump sources for the top's IR drop, included by its sign-off configuration.
# The file is committed, so a changed grid shows in its diff.
signoff/lrj_top.power.toml: build/lrj_top/pdn.odb flow/lrj_top/bumps.tcl
	BLOCK=lrj_top CORNERS=ss DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/lrj_top/bumps.tcl > build/lrj_top/logs/bumps.log 2>&1

# insertion and skew, one session a corner
build/lrj_top/reports/cts_clock_%.rpt: build/lrj_top/cts.odb flow/lrj_top/clock_report.tcl $(block_views_lrj_top)
	BLOCK=lrj_top STAGE=cts CORNERS=$* $(OPENROAD) flow/lrj_top/clock_report.tcl > build/lrj_top/logs/cts_clock_$*.log 2>&1

build/lrj_top/reports/route_clock_%.rpt: build/lrj_top/route.odb build/lrj_top/route.spef flow/lrj_top/clock_report.tcl $(block_views_lrj_top)
	BLOCK=lrj_top STAGE=route CORNERS=$* $(OPENROAD) flow/lrj_top/clock_report.tcl > build/lrj_top/logs/route_clock_$*.log 2>&1

.PHONY: check-floorplan-top-placed
check-floorplan-top-placed: build/lrj_top/place.odb
	BLOCK=lrj_top DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl
