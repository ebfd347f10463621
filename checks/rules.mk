# TIMING CHECKS OF OUR OWN

# Flat timing across the hierarchy, the tile views against flat extracted timing, and the clock
# trees at both levels, as described in checks/timing.md. A session that cannot run fails its
# check.

TIMING_BUILD = build/checks
TIMING_THREADS = 2
TIMING_TIMEOUT = 3600
TIMING_STA = timeout $(TIMING_TIMEOUT) sta -no_init -no_splash -exit -threads $(TIMING_THREADS)
TIMING_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

TIMING_TILE_NETLIST = build/yvetot_tile/results/asap7/yvetot_tile/base/6_final.v
TIMING_TILE_SPEF = build/yvetot_tile/results/asap7/yvetot_tile/base/6_final.spef
TIMING_TOP_NETLIST = build/yvetot_eq/6_final.v
TIMING_TOP_SPEF = build/yvetot_eq/6_final.spef
TIMING_VIEWS = build/yvetot_eq/tile
TIMING_TILE_SDC = constraints/yvetot_tile.sdc
timing-top-sdc = constraints/yvetot_eq.$(1).sdc
timing-view = $(TIMING_VIEWS)/yvetot_tile_$(1).lib

TIMING_FLAT_INPUTS = $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF) $(TIMING_TILE_NETLIST) $(TIMING_TILE_SPEF)
TIMING_TILE_INPUTS = $(TIMING_TILE_NETLIST) $(TIMING_TILE_SPEF)
TIMING_HIER_INPUTS = $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF)
TIMING_VIEW_INPUTS = $(foreach corner,slow typical fast,$(call timing-view,$(corner)))
TIMING_SCRIPTS = checks/timing_session.tcl checks/timing_limits.tcl

# The kit libraries are the top flow's, one list for each corner.
timing-env = CHECK_LIBS_SLOW='$(TOP_LIBS_SLOW)' CHECK_LIBS_TYPICAL='$(TOP_LIBS_TYPICAL)' \
    CHECK_LIBS_FAST='$(TOP_LIBS_FAST)' \
    CHECK_TOP_NETLIST=$(TIMING_TOP_NETLIST) CHECK_TOP_SPEF=$(TIMING_TOP_SPEF) \
    CHECK_TILE_NETLIST=$(TIMING_TILE_NETLIST) CHECK_TILE_SPEF=$(TIMING_TILE_SPEF)

# Run names are MODE-CORNER or LEVEL-MODE-CORNER.
timing-word = $(word $(1),$(subst -, ,$(notdir $(2))))

# The kit libraries give warning 1212 on timing groups of output ports, which OpenSTA skips.
# Any other warning, such as a SPEF line that names no pin, fails the session.
TIMING_KNOWN_WARNINGS = ^Warning 1212:

# Runs one session with its log beside it, and shows the log's tail when it stops.
define timing-session
	@mkdir -p $(dir $(1))
	@echo "checks: $(1)"
	@$(2) > $(1) 2>&1 || { tail -20 $(1) | cut -c1-400; echo "checks: session failed, log $(1)"; exit 1; }
	@awk '/^(Warning|Error)/ && !/$(TIMING_KNOWN_WARNINGS)/ { if (count++ < 5) print substr($$0, 1, 400) } \
	    END { exit count > 0 }' $(1) || { echo "checks: session warned, log $(1)"; exit 1; }
endef

# Builds a check's results and sums them up. A result that cannot be built fails the check.
define timing-summary
	@$(MAKE) --no-print-directory $(2) || { echo "$(1): FAIL cannot run, see the messages above"; exit 1; }
	@status=0; CHECK_NAME=$(1) CHECK_RESULTS='$(2)' CHECK_INPUTS='$(3)' CHECK_REPORT=$(4) \
	    CHECK_COMMIT=$(TIMING_COMMIT) $(TIMING_STA) checks/timing_summary.tcl > $(dir $(4))summary.log 2>&1 \
	    || status=$$?; \
	    cat $(dir $(4))summary.log; \
	    grep -Eq "^$(1): (PASS|FAIL)" $(dir $(4))summary.log || { echo "$(1): FAIL the summary stopped"; exit 1; }; \
	    exit $$status
endef

# Passes only when the check fails on a bad case's result, and its report gives the planted
# reason (an extended regular expression).
define timing-rejects
	@$(MAKE) --no-print-directory $(2)
	@if CHECK_NAME=$(1) CHECK_RESULTS=$(2) CHECK_INPUTS='$(3)' CHECK_REPORT=$(dir $(2))report.md \
	    CHECK_COMMIT=$(TIMING_COMMIT) $(TIMING_STA) checks/timing_summary.tcl > $(dir $(2))summary.log 2>&1; then \
	    cat $(dir $(2))summary.log; echo "$(1) accepted $(3)"; exit 1; \
	fi
	@grep -q "^$(1): FAIL" $(dir $(2))summary.log && grep -Eq -- '$(4)' $(dir $(2))report.md \
	    || { cat $(dir $(2))summary.log; echo "$(1) failed on $(3), but not for its reason"; exit 1; }
	@echo "$(1) rejects $(3) as it should"
endef

# INPUT STAMPS

# Results hang on the hashed content of their inputs and never on the rules that make them,
# so a check does not rebuild the flow's products. A missing input stops its stamp. Each make
# writes its own scratch copy, because the bad cases and the checks may run side by side.
TIMING_STAMPS = $(TIMING_BUILD)/stamps

define timing-stamp
$(TIMING_STAMPS)/$(1).sha: timing-force
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: timing-force
timing-force:

$(eval $(call timing-stamp,flat,$(TIMING_FLAT_INPUTS)))
$(eval $(call timing-stamp,tile,$(TIMING_TILE_INPUTS)))
$(eval $(call timing-stamp,hier,$(TIMING_HIER_INPUTS)))
$(eval $(call timing-stamp,views,$(TIMING_VIEW_INPUTS)))

.PHONY: flat-timing correlation clocks timing-checks test-flat-timing test-correlation test-clocks test-timing-checks

timing-checks: flat-timing correlation clocks
test-timing-checks: test-flat-timing test-correlation test-clocks

# FLAT TIMING

FLAT_TIMING_RUNS = func-slow func-fast shift-slow shift-fast
FLAT_TIMING_RESULTS = $(foreach run,$(FLAT_TIMING_RUNS),$(TIMING_BUILD)/flat-timing/$(run)/result)

$(TIMING_BUILD)/flat-timing/%/result: $(TIMING_STAMPS)/flat.sha $(call timing-top-sdc,func) \
        $(call timing-top-sdc,shift) checks/flat_timing.tcl $(TIMING_SCRIPTS)
	$(call timing-session,$(@D)/session.log,$(timing-env) \
	    CHECK_MODE=$(call timing-word,1,$*) CHECK_CORNER=$(call timing-word,2,$*) \
	    CHECK_SDC=$(call timing-top-sdc,$(call timing-word,1,$*)) CHECK_FOLDER=$(@D) \
	    CHECK_EXTRA_SPEF='$(CHECK_EXTRA_SPEF)' $(TIMING_STA) checks/flat_timing.tcl)

flat-timing:
	$(call timing-summary,flat-timing,$(FLAT_TIMING_RESULTS),$(TIMING_FLAT_INPUTS),$(TIMING_BUILD)/flat-timing/report.md)

# The bad case loads the ctrl lane 1 output of tile 7 with 1 pF, so every ctrl path through it
# misses setup at SS.
FLAT_TIMING_CASE = tests/cases/flat_ctrl_lane_shorted.spef
FLAT_TIMING_TEST = $(TIMING_BUILD)/flat-timing/test/func-slow

$(FLAT_TIMING_TEST)/result: $(FLAT_TIMING_CASE)
$(FLAT_TIMING_TEST)/result: CHECK_EXTRA_SPEF = u_tile[7].tile $(FLAT_TIMING_CASE)

# The worst setup path must also run through the planted net.
test-flat-timing:
	$(call timing-rejects,flat-timing,$(FLAT_TIMING_TEST)/result,$(FLAT_TIMING_CASE),func SS: [0-9]+ setup misses)
	@grep -m1 -A80 "^Startpoint" $(FLAT_TIMING_TEST)/setup.paths \
	    | grep -F "u_tile[7].tile/ctrl_feedthrough.lane[1].buffer/Y" > /dev/null \
	    || { echo "the worst setup path misses tile 7's ctrl lane 1"; exit 1; }

# TILE VIEW CORRELATION

CORRELATION_CORNERS = slow typical fast
CORRELATION_RESULTS = $(foreach corner,$(CORRELATION_CORNERS),$(TIMING_BUILD)/correlation/$(corner)/result)
CORRELATION_FLAT = $(foreach corner,$(CORRELATION_CORNERS),$(TIMING_BUILD)/correlation/flat-$(corner).tsv)

# The flat slacks take a flat session each, so make keeps them.
.SECONDARY: $(CORRELATION_FLAT)

# Both sessions read the func SDC. The views carry no function, so shift would time the same
# arcs with other constants.
$(TIMING_BUILD)/correlation/flat-%.tsv: $(TIMING_STAMPS)/flat.sha $(call timing-top-sdc,func) \
        checks/correlation_flat.tcl $(TIMING_SCRIPTS)
	$(call timing-session,$(TIMING_BUILD)/correlation/flat-$*.log,$(timing-env) \
	    CHECK_CORNER=$* CHECK_SDC=$(call timing-top-sdc,func) CHECK_OUTPUT=$@ \
	    $(TIMING_STA) checks/correlation_flat.tcl)

$(TIMING_BUILD)/correlation/%/result: $(TIMING_BUILD)/correlation/flat-%.tsv $(TIMING_STAMPS)/hier.sha \
        $(TIMING_STAMPS)/views.sha $(call timing-top-sdc,func) checks/correlation.tcl $(TIMING_SCRIPTS)
	$(call timing-session,$(@D)/session.log,$(timing-env) \
	    CHECK_CORNER=$* CHECK_SDC=$(call timing-top-sdc,func) CHECK_FOLDER=$(@D) \
	    CHECK_FLAT=$< CHECK_VIEW=$(call timing-view,$*) \
	    $(TIMING_STA) checks/correlation.tcl)

correlation:
	$(call timing-summary,correlation,$(CORRELATION_RESULTS),$(TIMING_FLAT_INPUTS) $(TIMING_VIEW_INPUTS),$(TIMING_BUILD)/correlation/report.md)

# The bad case slows one coef feedthrough arc of the slow view by 20 ps, which sixteen tiles
# add up along the broadcast.
CORRELATION_CASE = tests/cases/correlation_slow_coef_arc.tcl
# A pin counts as moved by the case when its setup difference changes by half the planted 20 ps.
CORRELATION_MOVED = 10
CORRELATION_TEST = $(TIMING_BUILD)/correlation/test

$(CORRELATION_TEST)/yvetot_tile_slow.lib: $(TIMING_STAMPS)/views.sha $(CORRELATION_CASE)
	@mkdir -p $(@D)
	CASE_VIEW=$(call timing-view,slow) CASE_OUTPUT=$@ $(TIMING_STA) $(CORRELATION_CASE)

$(CORRELATION_TEST)/slow/result: $(TIMING_BUILD)/correlation/flat-slow.tsv $(CORRELATION_TEST)/yvetot_tile_slow.lib \
        $(TIMING_STAMPS)/hier.sha checks/correlation.tcl $(TIMING_SCRIPTS)
	$(call timing-session,$(@D)/session.log,$(timing-env) \
	    CHECK_CORNER=slow CHECK_SDC=$(call timing-top-sdc,func) CHECK_FOLDER=$(@D) \
	    CHECK_FLAT=$< CHECK_VIEW=$(CORRELATION_TEST)/yvetot_tile_slow.lib \
	    $(TIMING_STA) checks/correlation.tcl)

# The pins that moved by more than the limit from the clean run must be coef lane 37 pins.
test-correlation: $(TIMING_BUILD)/correlation/slow/result
	$(call timing-rejects,correlation,$(CORRELATION_TEST)/slow/result,$(CORRELATION_CASE),SS broadcast lane setup: [0-9]+ pins differ)
	@awk -F'\t' -v limit=$(CORRELATION_MOVED) 'NR == FNR { clean[$$1] = $$3; next } \
	    $$3 ~ /^-?[0-9.]+$$/ && clean[$$1] ~ /^-?[0-9.]+$$/ && ($$3 - clean[$$1] > limit || clean[$$1] - $$3 > limit) { print $$1 }' \
	    $(TIMING_BUILD)/correlation/slow/differences $(CORRELATION_TEST)/slow/differences > $(CORRELATION_TEST)/moved
	@test -s $(CORRELATION_TEST)/moved && ! grep -Ev '/coef_(west_in|east_out)\[37\]$$' $(CORRELATION_TEST)/moved \
	    || { echo "the pins that moved are not all on coef lane 37, see $(CORRELATION_TEST)/moved"; exit 1; }
	@echo "only coef lane 37 moved: $$(wc -l < $(CORRELATION_TEST)/moved) pins"

# CLOCK TREES

CLOCKS_CORNERS = slow typical fast
CLOCKS_MODES = func shift
CLOCKS_RUNS = $(foreach level,tile block,$(foreach mode,$(CLOCKS_MODES),\
    $(foreach corner,$(CLOCKS_CORNERS),$(level)-$(mode)-$(corner)))) \
    $(foreach corner,$(CLOCKS_CORNERS),pins-func-$(corner))
CLOCKS_RESULTS = $(foreach run,$(CLOCKS_RUNS),$(TIMING_BUILD)/clocks/$(run)/result)

clocks-session = $(call timing-session,$(@D)/session.log,$(timing-env) CHECK_LEVEL=$(1) \
    CHECK_MODE=$(call timing-word,1,$*) CHECK_CORNER=$(call timing-word,2,$*) CHECK_FOLDER=$(@D) \
    CHECK_SDC=$(2) CHECK_VIEW=$(call timing-view,$(call timing-word,2,$*)) \
    CHECK_EXTRA_SDC='$(CHECK_EXTRA_SDC)' $(TIMING_STA) checks/clocks.tcl)

$(TIMING_BUILD)/clocks/tile-%/result: $(TIMING_STAMPS)/tile.sha $(TIMING_TILE_SDC) checks/clocks.tcl $(TIMING_SCRIPTS)
	$(call clocks-session,tile,$(TIMING_TILE_SDC))

$(TIMING_BUILD)/clocks/block-%/result: $(TIMING_STAMPS)/flat.sha $(call timing-top-sdc,func) \
        $(call timing-top-sdc,shift) checks/clocks.tcl $(TIMING_SCRIPTS)
	$(call clocks-session,block,$(call timing-top-sdc,$(call timing-word,1,$*)))

$(TIMING_BUILD)/clocks/pins-%/result: $(TIMING_STAMPS)/hier.sha $(TIMING_STAMPS)/views.sha \
        $(call timing-top-sdc,func) checks/clocks.tcl $(TIMING_SCRIPTS)
	$(call clocks-session,pins,$(call timing-top-sdc,func))

clocks:
	$(call timing-summary,clocks,$(CLOCKS_RESULTS),$(TIMING_FLAT_INPUTS) $(TIMING_VIEW_INPUTS),$(TIMING_BUILD)/clocks/report.md)

# Two bad cases on the tile alone at SS: a leaf buffer with 250 ps of delay, and a clock slew
# limit that the tree does not meet.
CLOCKS_LATE_CASE = tests/cases/clocks_late_leaf.sdc
CLOCKS_SLEW_CASE = tests/cases/clocks_slew_limit.sdc
CLOCKS_TEST = $(TIMING_BUILD)/clocks/test

$(CLOCKS_TEST)/late/tile-func-slow/result: $(CLOCKS_LATE_CASE)
$(CLOCKS_TEST)/late/tile-func-slow/result: CHECK_EXTRA_SDC = $(CLOCKS_LATE_CASE)
$(CLOCKS_TEST)/slew/tile-func-slow/result: $(CLOCKS_SLEW_CASE)
$(CLOCKS_TEST)/slew/tile-func-slow/result: CHECK_EXTRA_SDC = $(CLOCKS_SLEW_CASE)

$(CLOCKS_TEST)/%/tile-func-slow/result: $(TIMING_STAMPS)/tile.sha $(TIMING_TILE_SDC) checks/clocks.tcl $(TIMING_SCRIPTS)
	$(call timing-session,$(@D)/session.log,$(timing-env) CHECK_LEVEL=tile CHECK_MODE=func \
	    CHECK_CORNER=slow CHECK_FOLDER=$(@D) CHECK_SDC=$(TIMING_TILE_SDC) \
	    CHECK_EXTRA_SDC='$(CHECK_EXTRA_SDC)' $(TIMING_STA) checks/clocks.tcl)

test-clocks:
	$(call timing-rejects,clocks,$(CLOCKS_TEST)/late/tile-func-slow/result,$(CLOCKS_LATE_CASE),tile func SS clk: insertion .* over the 350.0 ps limit)
	$(call timing-rejects,clocks,$(CLOCKS_TEST)/slew/tile-func-slow/result,$(CLOCKS_SLEW_CASE),tile func SS clk: [0-9]+ of [0-9]+ tree pins over the)
