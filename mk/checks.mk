# project checks beside sign-off, on the final databases
CHECK_TILE_DB ?= build/lrj_tile/final/final.odb
CHECK_TOP_DB ?= build/lrj_top/final/final.odb
CHECK_TILE_NETLIST ?= build/lrj_tile/final/final.v
STA := sta -no_init -no_splash -exit

.PHONY: checks check-cells check-utilization check-slvt check-clocks check-passthrough check-flat-timing check-liberty-match check-ir-split
checks: check-cells check-utilization check-slvt check-clocks check-passthrough check-flat-timing check-liberty-match check-ir-split

check-cells: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) $(OPENROAD) scripts/cells.tcl

check-utilization: $(CHECK_TILE_DB)
	DATABASE=$(CHECK_TILE_DB) $(OPENROAD) scripts/utilization.tcl

check-slvt: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) $(OPENROAD) scripts/slvt.tcl

check-passthrough: $(CHECK_TILE_NETLIST)
	$(PYTHON) scripts/passthrough.py $<

check-clocks: $(foreach level,tile top model,$(foreach corner,ss ff,build/checks/timing/$(level)_$(corner)/summary.txt))
	$(PYTHON) scripts/clocks.py

check-flat-timing: build/checks/timing/top_ss/summary.txt build/checks/timing/top_ff/summary.txt
	$(PYTHON) scripts/flat_timing.py

check-liberty-match: $(foreach level,top model,$(foreach corner,ss tt ff,build/checks/timing/$(level)_$(corner)/summary.txt))
	$(PYTHON) scripts/liberty_match.py

check-ir-split:
	$(PYTHON) scripts/ir_split.py

# A whole sign-off run extracts the routed level again, and its netlist and
# parasitics are taken where they are newer than the flow's.
signoff_fresh = [[ build/signoff/$(1).full/parasitics/$(2).spef -nt build/$(1)/final/final.spef ]]
netlist_of = $$($(call signoff_fresh,$(1),$(2)) && echo build/signoff/$(1).full/layout/final.v || echo build/$(1)/final/final.v)
spef_of = $$($(call signoff_fresh,$(1),$(2)) && echo build/signoff/$(1).full/parasitics/$(2).spef || echo build/$(1)/final/final.spef)

# one sta session for each level and corner; the flat top takes about 10 GB
timing_level = $(firstword $(subst _, ,$(1)))
timing_corner = $(lastword $(subst _, ,$(1)))
timing_inputs_tile = build/lrj_tile/final/final.odb
timing_inputs_top = build/lrj_tile/final/final.odb build/lrj_top/final/final.odb
timing_inputs_model = build/lrj_top/final/final.odb build/lrj_tile/views/lrj_tile_$(1).lib

build/checks/timing/%/summary.txt: $$(call timing_inputs_$$(call timing_level,$$*),$$(call timing_corner,$$*)) \
    scripts/timing_reports.tcl scripts/timing_design.tcl constraints/lrj_tile.func.sdc constraints/lrj_top.func.sdc build/kit/unpacked
	mkdir -p $(@D)
	LEVEL=$(call timing_level,$*) CORNER=$(call timing_corner,$*) \
	  TILE_NETLIST=$(call netlist_of,lrj_tile,$(call kit_corner,$*)) TILE_SPEF=$(call spef_of,lrj_tile,$(call kit_corner,$*)) \
	  TOP_NETLIST=$(call netlist_of,lrj_top,$(call kit_corner,$*)) TOP_SPEF=$(call spef_of,lrj_top,$(call kit_corner,$*)) \
	  $(STA) scripts/timing_reports.tcl > $(@D)/session.log 2>&1 || { tail -n 5 $(@D)/session.log; exit 1; }

kit_corner = $(if $(filter %_ss,$(1)),SS,$(if $(filter %_tt,$(1)),TT,FF))

# A report, not a check: the figures of the integration notes on the clock at
# the tile pins, after make signoff (scripts/clock_report.py).
.PHONY: clock-report
clock-report: $(foreach corner,ss tt ff,build/checks/clock_pins/$(corner).tsv) build/checks/timing/top_ss/summary.txt build/checks/timing/top_ff/summary.txt
	$(PYTHON) scripts/clock_report.py | tee build/checks/clock_pins/report.txt

build/checks/clock_pins/%.tsv: build/lrj_top/final/final.odb build/lrj_tile/views/lrj_tile_%.lib scripts/tile_pin_report.tcl scripts/timing_design.tcl constraints/lrj_top.func.sdc build/kit/unpacked
	mkdir -p $(@D)
	CORNER=$* TOP_NETLIST=$(call netlist_of,lrj_top,$(call kit_corner,_$*)) TOP_SPEF=$(call spef_of,lrj_top,$(call kit_corner,_$*)) \
	  $(STA) scripts/tile_pin_report.tcl > $(@D)/$*.log 2>&1 || { tail -n 5 $(@D)/$*.log; exit 1; }
