# whole sign-off of both levels and the project's own checks
signoff_results := build/signoff/results
signoff_summary := build/signoff/summary.txt
# Threads of the two sign-off runs. They read the layouts and change none, so
# they may use more threads than the build stages, whose count is pinned so
# that a build repeats.
SIGNOFF_THREADS ?= $(THREADS)

layout_lrj_tile := build/lrj_tile/final/final.gds build/lrj_tile/final/final.v \
  build/lrj_tile/views/lrj_tile.lef $(foreach corner,ss tt ff,build/lrj_tile/views/lrj_tile_$(corner).lib)
layout_lrj_top := build/lrj_top/final/final.gds build/lrj_top/final/final.v

# Own checks, each with the levels whose layout it reads. A level whose layout
# fails to build is neither judged nor rebuilt by these checks, because an
# older database would be judged in its place.
own_checks := cells utilization slvt clocks passthrough flat-timing liberty-match ir-split \
  reset-tile reset-top scan-shift-tile scan-shift-top
needs_utilization := lrj_tile
needs_passthrough := lrj_tile
needs_reset-tile := lrj_tile
needs_scan-shift-tile := lrj_tile
needs = $(or $(needs_$(1)),lrj_tile lrj_top)

define newline


endef

# A dry run (make -n) only shows each step and leaves no results.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# Runs a step to its end whatever it returns, and keeps its output and exit
# status in the results folder.
record = $(if $(dry_run),$(1),{ if $(1) 2>&1 | tee $(signoff_results)/$(2).log; then echo 0 > $(signoff_results)/$(2).status; \
  else echo 1 > $(signoff_results)/$(2).status; fi; })
passed = [[ $$(cat $(signoff_results)/$(1).status 2>/dev/null) == 0 ]]
all_built = $(foreach level,$(1),$(call passed,layout_$(level)) &&)
summary_line = @printf '%-28s %s\n' "$(1)" "$(2)" >> $(signoff_summary)

# summary lines
layout_verdict = BUILD $$($(call passed,layout_$(1)) && echo PASS || echo FAIL)
signoff_verdict = $$(if [[ -f $(signoff_results)/signoff_$(1).log ]]; then \
  tail -n 1 $(signoff_results)/signoff_$(1).log | grep -o -E '^SIGNOFF [A-Z]+' || echo 'SIGNOFF NO VERDICT'; \
  else echo 'SIGNOFF NOT RUN'; fi)

# A check passes on exit status 0 with its own closing verdict in its log.
check_verdict = CHECK $$(if [[ ! -f $(signoff_results)/check-$(1).status ]]; then echo 'FAIL (not run)'; \
  elif $(call passed,check-$(1)) && grep -q -E '^(CHECK|RESET CHECK|SCAN SHIFT) PASS' $(signoff_results)/check-$(1).log; then \
  echo PASS; else echo FAIL; fi)

.PHONY: signoff check-reset-tile check-reset-top check-scan-shift-tile check-scan-shift-top
signoff:
	rm -rf $(signoff_results) $(signoff_summary)
	mkdir -p $(signoff_results)

	$(call record,$(MAKE) $(layout_lrj_tile),layout_lrj_tile) || true
	$(call passed,layout_lrj_tile) && $(call record,signoff run signoff/lrj_tile.toml -j $(SIGNOFF_THREADS) --out build/signoff/lrj_tile.full,signoff_lrj_tile) || true

	$(call record,$(MAKE) $(layout_lrj_top),layout_lrj_top) || true
	$(call passed,layout_lrj_top) && $(call record,signoff run signoff/lrj_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/lrj_top.full,signoff_lrj_top) || true

	$(foreach check,$(own_checks),$(call all_built,$(call needs,$(check))) $(call record,$(MAKE) check-$(check),check-$(check)) || true$(newline))

	$(foreach level,lrj_tile lrj_top,$(call summary_line,layout $(level),$(call layout_verdict,$(level)))$(newline))
	$(foreach level,lrj_tile lrj_top,$(call summary_line,signoff $(level).full,$(call signoff_verdict,$(level)))$(newline))
	$(foreach check,$(own_checks),$(call summary_line,check $(check),$(call check_verdict,$(check)))$(newline))
	cat $(signoff_summary)
	! grep -q -v -E ' (BUILD|SIGNOFF|CHECK) PASS$$' $(signoff_summary)

# four-state reset and scan shift on the final netlists
check-reset-tile: build/lrj_tile/final/final.v
	scripts/reset_check tile $<

check-reset-top: build/lrj_top/final/final.v build/lrj_tile/final/final.v
	scripts/reset_check top $^

check-scan-shift-tile: build/lrj_tile/final/final.v build/kit/unpacked
	scripts/scan_shift lrj_tile $< --work build/scan_shift/lrj_tile_final

check-scan-shift-top: build/lrj_top/final/final.v build/lrj_tile/final/final.v build/kit/unpacked
	scripts/scan_shift lrj_top $(filter %.v,$^) --work build/scan_shift/lrj_top_final
