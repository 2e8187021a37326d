# tile back end: clock tree, routing, ECO, fill and stream
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
backend_session := $(session) flow/common/backend.tcl

tile: build/lrj_tile/final/final.gds build/lrj_tile/final/lrj_tile.png

build/lrj_tile/stamps/cts: build/lrj_tile/place.odb flow/cts.tcl flow/lrj_tile/clock.tcl constraints/lrj_tile.func.sdc $(backend_session) FORCE
	$(stamp)

build/lrj_tile/cts.odb: build/lrj_tile/stamps/cts
	BLOCK=lrj_tile $(OPENROAD) flow/cts.tcl > build/lrj_tile/logs/cts.log 2>&1

build/lrj_tile/stamps/groute: build/lrj_tile/cts.odb flow/groute.tcl flow/lrj_tile/groute.tcl flow/lrj_tile/launch.tcl flow/lrj_tile/clock.tcl constraints/lrj_tile.func.sdc $(backend_session) FORCE
	$(stamp)

build/lrj_tile/groute.odb: build/lrj_tile/stamps/groute
	BLOCK=lrj_tile $(OPENROAD) flow/groute.tcl > build/lrj_tile/logs/groute.log 2>&1

build/lrj_tile/stamps/route: build/lrj_tile/groute.odb flow/route.tcl $(backend_session) FORCE
	$(stamp)

# The detailed routes of the route and ECO stages are most of the tile's run;
# their thread count is pinned, since the router's result follows it.
TILE_ROUTE_THREADS ?= 14
build/lrj_tile/route.odb build/lrj_tile/route.spef &: build/lrj_tile/stamps/route
	THREADS=$(TILE_ROUTE_THREADS) BLOCK=lrj_tile $(OPENROAD) flow/route.tcl > build/lrj_tile/logs/route.log 2>&1

# last fixes on the routed database; a session that stops on a pin without
# access point (status 3) is run again fresh, at most four times
build/lrj_tile/stamps/eco: build/lrj_tile/route.odb build/lrj_tile/route.spef flow/lrj_tile/eco.tcl flow/common/eco.tcl flow/lrj_tile/launch.tcl flow/lrj_tile/clock.tcl constraints/lrj_tile.func.sdc $(backend_session) FORCE
	$(stamp)

build/lrj_tile/eco.odb: build/lrj_tile/stamps/eco
	rm -f build/lrj_tile/eco_access.nets
	for attempt in 1 2 3 4; do \
	  THREADS=$(TILE_ROUTE_THREADS) BLOCK=lrj_tile $(OPENROAD) flow/lrj_tile/eco.tcl > build/lrj_tile/logs/eco.log 2>&1 && break; \
	  status=$$?; cp build/lrj_tile/logs/eco.log build/lrj_tile/logs/eco_attempt$$attempt.log; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then exit $$status; fi; \
	done

# fill, hand-off files and parasitics
build/lrj_tile/stamps/final: build/lrj_tile/eco.odb flow/final.tcl constraints/lrj_tile.func.sdc $(backend_session) FORCE
	$(stamp)

build/lrj_tile/final/final.odb build/lrj_tile/final/final.def build/lrj_tile/final/final.v build/lrj_tile/final/final.spef &: build/lrj_tile/stamps/final
	BLOCK=lrj_tile $(OPENROAD) flow/final.tcl > build/lrj_tile/logs/final.log 2>&1

build/lrj_tile/final/final.gds: build/lrj_tile/final/final.def flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $< $@ > build/lrj_tile/logs/stream.log 2>&1

build/lrj_tile/final/lrj_tile.png: build/lrj_tile/final/final.gds flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py $< $@ 800 > build/lrj_tile/logs/picture.log 2>&1

# views of the routed tile, timed with the final stage's parasitics
build/lrj_tile/stamps/views: build/lrj_tile/final/final.odb build/lrj_tile/final/final.spef
