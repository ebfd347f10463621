# LAYOUT CHECKS

LAYOUT_TILE_DB ?= build/yvetot_tile/results/asap7/yvetot_tile/base/6_final.odb
LAYOUT_TOP_DB ?= build/yvetot_eq/6_final.odb
LAYOUT_WORK := build/layout
LAYOUT = openroad -exit -no_init -no_splash -threads 1 checks/layout.tcl

.PHONY: check-layout test-check-layout

check-layout:
	@mkdir -p $(LAYOUT_WORK)
	LAYOUT_TILE_DB=$(LAYOUT_TILE_DB) LAYOUT_TOP_DB=$(LAYOUT_TOP_DB) $(LAYOUT) 2>&1 \
	    | grep -v '^\[INFO ODB' | tee $(LAYOUT_WORK)/check.log

# Each case must fail its own check, and for the planted reason.
define layout-case
	@if LAYOUT_CHECKS=$(1) $(2) $(LAYOUT) > $(LAYOUT_WORK)/$(1).log 2>&1; then \
	    echo "checks/layout.tcl accepted the $(1) case"; exit 1; \
	fi
	@grep -q '$(strip $(3))' $(LAYOUT_WORK)/$(1).log || { cat $(LAYOUT_WORK)/$(1).log; exit 1; }
	@echo "checks/layout.tcl rejects the $(1) case as it should"
endef

test-check-layout:
	@mkdir -p $(LAYOUT_WORK)
	$(call layout-case,threshold,\
	    LAYOUT_TILE_DB=tests/cases/layout_threshold_tile.def \
	    LAYOUT_TOP_DB=tests/cases/layout_threshold_top.def \
	    LAYOUT_TOP_LEFS=tests/cases/layout_threshold_tile.lef,\
	    ^FAIL threshold: block with 16 tiles: .*over 25 %)
	$(call layout-case,utilization,\
	    LAYOUT_TILE_DB=tests/cases/layout_utilization.def,\
	    ^FAIL utilization: tile 65.6 %)
	$(call layout-case,pins,\
	    LAYOUT_TILE_DB=tests/cases/layout_pin_layer.def,\
	    ^FAIL pins: check_floorplan: scan_west_in\[0\] .* on M4 and scan_east_out\[0\] .* on M5 differ)
