SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

THREADS ?= 8
export THREADS
export TMPDIR ?= /tmp
export TERM ?= xterm

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit
PYTHON := python3

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_lrj_tile := $(call rtl_files,designs/lrj_tile.json)
rtl_lrj_top := $(call rtl_files,design.json)

session := flow/common/kit.tcl flow/common/session.tcl flow/common/checks.tcl flow/common/reports.tcl

.PHONY: all tile top views ci ci-flow ci-early check-floorplan check-floorplan-top scan-sim units handoff clean FORCE
all: tile top

tile: build/lrj_tile/place.odb
top: build/lrj_top/global.odb
views: build/lrj_tile/views/lrj_tile.lef build/lrj_tile/views/lrj_tile_ss.lib build/lrj_tile/views/lrj_tile_tt.lib build/lrj_tile/views/lrj_tile_ff.lib

# Every stage depends on a stamp that holds a hash of its inputs and is
# rewritten only when that hash changes, because build/ outlives checkouts
# whose files all carry new dates.
define stamp
@mkdir -p $(@D)
@sha1sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# kit Liberty, unpacked once
build/kit/unpacked:
	mkdir -p $(@D)
	for file in $(KIT_LIB_DIR)/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_2*.lib.gz; do \
	  case $$file in *SIMPLE_RVT_FF_nldm_250407*) continue ;; esac; \
	  gunzip -c $$file > $(@D)/$$(basename $$file .gz); \
	done
	cp $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_220123.lib $(@D)/
	touch $@

# synthesis
build/%/stamps/synth: $$(rtl_$$*) flow/synth.tcl flow/common/kit.tcl flow/%/setup.tcl FORCE
	$(stamp)

build/%/synth/netlist.v: build/%/stamps/synth build/kit/unpacked
	mkdir -p $(@D) build/$*/logs
	BLOCK=$* SYNTH_OUT=$@ RTL="$(rtl_$*)" $(YOSYS) -l build/$*/logs/synth.log -c flow/synth.tcl

# scan flops, lock-up latches and provisional chains
build/%/stamps/scan: build/%/synth/netlist.v flow/scan.tcl flow/common/scan.tcl flow/%/scan.tcl flow/%/setup.tcl $$(block_views_$$*) $(session) FORCE
	$(stamp)

build/%/synth/scan.v: build/%/stamps/scan
	BLOCK=$* $(OPENROAD) flow/scan.tcl > build/$*/logs/scan.log 2>&1

# floorplan, taps and pins
build/%/stamps/floorplan: build/%/synth/scan.v flow/floorplan.tcl flow/common/scan.tcl flow/%/floorplan.tcl constraints/%.func.sdc $$(block_views_$$*) $(session) FORCE
	$(stamp)

build/%/floorplan.odb: build/%/stamps/floorplan
	BLOCK=$* $(OPENROAD) flow/floorplan.tcl > build/$*/logs/floorplan.log 2>&1

# power grid
build/%/stamps/pdn: build/%/floorplan.odb flow/pdn.tcl flow/%/power.tcl $(session) FORCE
	$(stamp)

build/%/pdn.odb: build/%/stamps/pdn
	BLOCK=$* $(OPENROAD) flow/pdn.tcl > build/$*/logs/pdn.log 2>&1

# global placement and chains by location
build/%/stamps/global: build/%/pdn.odb flow/global.tcl flow/common/scan.tcl flow/%/scan.tcl constraints/%.func.sdc $(session) FORCE
	$(stamp)

build/%/global.odb: build/%/stamps/global
	BLOCK=$* $(OPENROAD) flow/global.tcl > build/$*/logs/global.log 2>&1

# repair and detailed placement
build/%/stamps/place: build/%/global.odb flow/place.tcl constraints/%.func.sdc $(session) FORCE
	$(stamp)

build/%/place.odb: build/%/stamps/place
	BLOCK=$* $(OPENROAD) flow/place.tcl > build/$*/logs/place.log 2>&1

# tile abstract and timing models for the top, one session per corner
block_views_lrj_top := build/lrj_tile/views/lrj_tile.lef build/lrj_tile/views/lrj_tile_ss.lib build/lrj_tile/views/lrj_tile_ff.lib

build/lrj_tile/stamps/views: build/lrj_tile/place.odb flow/views.tcl flow/views_liberty.py constraints/lrj_tile.func.sdc $(session) FORCE
	$(stamp)

build/lrj_tile/views/lrj_tile.lef: build/lrj_tile/stamps/views
	mkdir -p $(@D)
	BLOCK=lrj_tile VIEW=lef $(OPENROAD) flow/views.tcl > build/lrj_tile/logs/views_lef.log 2>&1

build/lrj_tile/views/lrj_tile_%.lib: build/lrj_tile/stamps/views
	mkdir -p $(@D)
	BLOCK=lrj_tile VIEW=$* $(OPENROAD) flow/views.tcl > build/lrj_tile/logs/views_$*.log 2>&1
	$(PYTHON) flow/views_liberty.py build/lrj_tile/views/raw/lrj_tile_$*.lib build/lrj_tile/views/raw/lrj_tile_$*.boundary.tsv $@ >> build/lrj_tile/logs/views_$*.log 2>&1

# cells per unit of the tile, a report only
units: build/lrj_tile/synth/units.rpt
build/lrj_tile/synth/units.rpt: build/lrj_tile/stamps/synth flow/units.tcl build/kit/unpacked
	BLOCK=lrj_tile UNITS_OUT=$@ RTL="$(rtl_lrj_tile)" $(YOSYS) -l build/lrj_tile/logs/units.log -c flow/units.tcl

# project checks
check-floorplan: build/lrj_tile/global.odb
	BLOCK=lrj_tile DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: build/lrj_top/global.odb
	BLOCK=lrj_top DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

scan-sim: build/lrj_tile/synth/scan.v build/lrj_tile/global.odb
	scripts/scan_shift lrj_tile build/lrj_tile/synth/scan.v --work build/scan_shift/lrj_tile_scan
	scripts/scan_shift lrj_tile build/lrj_tile/global.v --work build/scan_shift/lrj_tile_global

# continuous integration, whose flow part stops at the tile's global placement
ci-flow: build/lrj_tile/global.odb

ci-early: build/lrj_tile/global.odb build/lrj_top/synth/netlist.v
	signoff run signoff/lrj_tile.toml --early build/lrj_tile/global.odb --out build/signoff/lrj_tile.early -j $(THREADS)
	signoff run signoff/lrj_top.toml --early build/lrj_top/synth/netlist.v --out build/signoff/lrj_top.early -j $(THREADS)

# CI runs in three parts side by side, and every line of its log is tagged with its part:
# the top's mutants on half of THREADS, the other sign-off checks on a quarter, and the
# model test, reset checks and flow on a quarter. That keeps CI within THREADS cores (8 of
# the 15), apart from the model test's build on four at the start. The flow places on a
# quarter of THREADS, so its placement can differ from that of a local build.
ci:
	half=$$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )); quarter=$$(( $(THREADS) > 7 ? $(THREADS) / 4 : 1 )); \
	( signoff run signoff/lrj_top.toml --only design,mutants --out build/signoff/lrj_top.ci-mutants -j $$half 2>&1 \
	    | sed -u 's/^/[top mutants] /' ) & mutants=$$!; \
	( { signoff run signoff/lrj_top.toml --only lock,design,bench,coverage --out build/signoff/lrj_top.ci -j $$quarter \
	    && signoff run signoff/lrj_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/lrj_tile.ci -j $$quarter; } 2>&1 \
	    | sed -u 's/^/[sign-off] /' ) & signoff=$$!; \
	( { bash tests/model/run && scripts/reset_check tile && scripts/reset_check top \
	    && $(MAKE) ci-flow build/lrj_top/synth/netlist.v THREADS=$$quarter \
	    && $(MAKE) ci-early check-floorplan THREADS=$$quarter; } 2>&1 \
	    | sed -u 's/^/[flow] /' ) & flow=$$!; \
	failed=0; \
	for job in $$mutants $$signoff $$flow; do wait $$job || failed=1; done; \
	exit $$failed

# back end, sign-off and the project's own checks
include $(wildcard mk/*.mk)

clean:
	rm -rf build/lrj_tile build/lrj_top build/kit build/signoff

FORCE:
