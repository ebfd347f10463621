include flow/yvetot_eq/config.mk

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top
.PHONY: early-top check-top check-clock-top abstract-tile picture-top picture-route-top
.PHONY: test-clock-top test-check-top test-lanes-top test-gds-top check-lanes-top

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
eco-top: $(TOP_BUILD)/5_3_eco.odb
final-top: $(TOP_BUILD)/6_final.gds
abstract-tile: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
picture-top: $(TOP_BUILD)/3_place.png
picture-route-top: $(TOP_BUILD)/5_route.png

TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit

# Runs a stage script with its log beside the result, and shows the tail on failure.
define top-stage
	@mkdir -p $(@D)
	$(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# INPUT STAMPS

# Stamps hash content only, so a build folder can be copied or moved without a rebuild.
top-hash = sha256sum $(1) | cut -c1-64
TOP_STAMPS = $(TOP_BUILD)/stamps

$(eval $(call content-stamp,$(TOP_STAMPS)/tile.sha,\
    $(call top-hash,$(TOP_TILE_DB) $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/tile_abstract.sdc)))
$(eval $(call content-stamp,$(TOP_STAMPS)/synth.sha,\
    $(call top-hash,$(TOP_RTL) $(TOP_TILE_RTL) rtl/yvetot_config.vh $(TOP_FLOW)/synth.tcl); \
    $(call hash-words,$(TOP_VTS) $(TOP_DONT_USE) $(TOP_ABC_SCRIPT))))
$(eval $(call content-stamp,$(TOP_STAMPS)/floorplan.sha,\
    $(call top-hash,$(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(wildcard flow/lib/*.tcl) $(TOP_TILE_LEF)); \
    $(call hash-words,$(TOP_MARGIN) $(TOP_CHANNEL) $(TOP_REGION_MIN) $(TOP_REGION_UTIL) $(TOP_PIN_PITCH))))
$(eval $(call content-stamp,$(TOP_STAMPS)/pdn.sha,\
    $(call top-hash,$(TOP_FLOW)/pdn.tcl); \
    $(call hash-words,$(TOP_BELT_WIDTH))))
$(eval $(call content-stamp,$(TOP_STAMPS)/place.sha,\
    $(call top-hash,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/port_buffers.tcl $(TOP_SDC) constraints/yvetot_eq.func.sdc $(TOP_TILE_LIBS)); \
    $(call hash-words,$(TOP_PLACE_DENSITY) $(TOP_SETUP_MARGIN))))
$(eval $(call content-stamp,$(TOP_STAMPS)/cts.sha,\
    $(call top-hash,$(TOP_FLOW)/timing.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/arrivals.tcl $(TOP_TILE_LATENCIES)); \
    $(call hash-words,$(TOP_CLOCK_BUFFER) $(TOP_TRUNK_BUFFER) $(TOP_DELAY_BUFFER) $(TOP_CLOCK_LIMIT) $(TOP_CLOCK_MATCH) $(TOP_HOLD_MARGIN) $(TOP_BALANCE_TOLERANCE) $(TOP_CLOCK_WIRE_RES) $(TOP_CLOCK_WIRE_CAP))))
$(eval $(call content-stamp,$(TOP_STAMPS)/route.sha,\
    $(call top-hash,$(TOP_FLOW)/timing.tcl $(TOP_FLOW)/route.tcl $(TOP_FLOW)/lane_guides.tcl); \
    $(call hash-words,$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_LAYER_ADJUSTMENT) $(TOP_ANTENNA_ITERATIONS) $(TOP_ROUTE_SETUP_MARGIN))))
$(eval $(call content-stamp,$(TOP_STAMPS)/eco.sha,\
    $(call top-hash,$(TOP_FLOW)/timing.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/lane_guides.tcl); \
    $(call hash-words,$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_LAYER_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN))))
$(eval $(call content-stamp,$(TOP_STAMPS)/final.sha,\
    $(call top-hash,$(TOP_FLOW)/timing.tcl $(TOP_FLOW)/final.tcl)))
$(eval $(call content-stamp,$(TOP_STAMPS)/gds.sha,\
    $(call top-hash,$(TOP_FLOW)/gds.py $(TOP_TILE_GDS) $(TOP_CELL_GDS) $(TOP_LYT))))

# The tile's databases are the tile flow's to build; a missing one stops the stamp. Every
# stage from the floorplan on reads all three views, though only placement hashes them.
$(TOP_STAMPS)/floorplan.sha: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
$(TOP_STAMPS)/place.sha: $(TOP_TILE_LIBS)
$(TOP_STAMPS)/cts.sha: $(TOP_TILE_LATENCIES)

# TILE VIEWS

# One corner per session, so each view gets its own corner's clock-to-output.
$(TOP_VIEWS)/yvetot_tile_%.lib: $(TOP_STAMPS)/tile.sha
	$(call top-stage,$(TOP_VIEWS)/abstract_$*.log,TOP_CORNER=$* $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl)

$(TOP_VIEWS)/yvetot_tile_%.latency: $(TOP_VIEWS)/yvetot_tile_%.lib
	@test -s $@

$(TOP_TILE_LEF): $(TOP_VIEWS)/yvetot_tile_slow.lib

# SYNTHESIS

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sha
	$(call top-stage,$(TOP_BUILD)/1_synth.log,yosys -c $(TOP_FLOW)/synth.tcl)

# FLOORPLAN AND GRID

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_STAMPS)/floorplan.sha
	$(call top-stage,$(TOP_BUILD)/2_1_floorplan.log,$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_STAMPS)/pdn.sha
	$(call top-stage,$(TOP_BUILD)/2_2_pdn.log,$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl)

# PLACEMENT

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_2_pdn.odb $(TOP_STAMPS)/place.sha
	$(call top-stage,$(TOP_BUILD)/3_place.log,$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)

# CLOCK TREE

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(call top-stage,$(TOP_BUILD)/4_cts.log,$(TOP_OPENROAD) $(TOP_FLOW)/clock.tcl)

# ROUTING

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_STAMPS)/route.sha
	$(call top-stage,$(TOP_BUILD)/5_route.log,$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl)

# The last misses are repaired on the extracted routed layout, and only the nets that the
# repair touched are routed again.
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_STAMPS)/eco.sha
	$(call top-stage,$(TOP_BUILD)/5_3_eco.log,$(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_FLOW)/fill.tcl
	$(call top-stage,$(TOP_BUILD)/5_4_fill.log,$(TOP_OPENROAD) $(TOP_FLOW)/fill.tcl)

# Samples, decisions and direct lanes run straight.
check-lanes-top: $(TOP_BUILD)/5_route.odb
	CHECK_DB=$< $(TOP_OPENROAD) $(TOP_FLOW)/lanes.tcl | tee $(TOP_BUILD)/5_route_lanes.log

# FINAL VIEWS

TOP_FINAL = $(addprefix $(TOP_BUILD)/6_final,.v .def .spef)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_route.odb $(TOP_STAMPS)/final.sha
	$(call top-stage,$(TOP_BUILD)/6_final.log,$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl)

$(TOP_FINAL): $(TOP_BUILD)/6_final.odb
	@test -s $@

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_STAMPS)/gds.sha
	$(call top-stage,$(TOP_BUILD)/6_final_gds.log,\
	    $(PYTHON_EXE) $(TOP_FLOW)/gds.py --def $(TOP_BUILD)/6_final.def --lyt $(TOP_LYT) \
	        --lef $(TOP_LEFS) $(TOP_TILE_LEF) --gds $(TOP_CELL_GDS) $(TOP_TILE_GDS) --out $@)

# PICTURES

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/picture.tcl
	$(call top-stage,$(TOP_BUILD)/3_place_picture.log,\
	    TOP_PICTURE=3_place $(TOP_GUI) $(TOP_FLOW)/picture.tcl)

$(TOP_BUILD)/5_route.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/picture.tcl
	$(call top-stage,$(TOP_BUILD)/5_route_picture.log,\
	    TOP_PICTURE=6_final $(TOP_GUI) $(TOP_FLOW)/picture.tcl)

# The README's picture, from the GDS with the tiles merged in, so that their wiring shows
.PHONY: picture-gds-top
picture-gds-top: $(TOP_BUILD)/6_final.gds $(TOP_FLOW)/picture_gds.py
	$(PYTHON_EXE) $(TOP_FLOW)/picture_gds.py --gds $(TOP_BUILD)/6_final.gds \
	    --lyp $(TOP_PLATFORM)/KLayout/asap7.lyp --out doc/images/yvetot_eq_layout.png --width 1600

# CHECKS

early-top: $(TOP_BUILD)/3_place.odb
	signoff run signoff/yvetot_eq.toml --early $<

# CI does not place the top, so its early run reads the netlist. The tile views come from
# whichever tile database TOP_TILE_DB names, and are made beside the netlist. The slow
# corner's run writes the LEF as well.
.PHONY: ci-early-top
ci-early-top:
	$(MAKE) --no-print-directory -j 4 $(TOP_BUILD)/1_synth.v $(TOP_TILE_LIBS)
	signoff run signoff/yvetot_eq.toml --early $(TOP_BUILD)/1_synth.v

# Floorplan, pins, port buffers, layers and scan of the final top. make check-top
# TOP_CHECK_DB=build/yvetot_eq/3_place.odb checks a placement instead.
TOP_CHECK_DB ?= $(TOP_BUILD)/6_final.odb
check-top: $(TOP_CHECK_DB)
	CHECK_DB=$< $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl | tee $(TOP_BUILD)/check.log

# Tile clock arrivals on the extracted layout, at every corner.
check-clock-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef
	CHECK_DB=$< CHECK_SPEF=$(TOP_BUILD)/6_final.spef $(TOP_OPENROAD) $(TOP_FLOW)/arrivals.tcl \
	    | tee $(TOP_BUILD)/check_clock.log

# BAD CASES

# Each passes only when the check rejects the planted fault, and for the planted reason.
define top-bad-case
	@mkdir -p $(TOP_BUILD)/bad_cases
	@if $(2) > $(TOP_BUILD)/bad_cases/$(1).log 2>&1; then \
	    echo "$(1): the check accepted the bad case"; exit 1; \
	fi
	@grep -q "$(strip $(3))" $(TOP_BUILD)/bad_cases/$(1).log || { tail -20 $(TOP_BUILD)/bad_cases/$(1).log; exit 1; }
	@echo "$(1): rejected as it should be"
endef

test-clock-top: $(TOP_BUILD)/4_cts.odb
	$(call top-bad-case,clock_detour,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_clock_detour.tcl $(TOP_OPENROAD) $(TOP_FLOW)/arrivals.tcl,\
	    FAIL match)

# The reason stays on the command's line, because a line break would put a space ahead of it.
test-check-top: $(TOP_CHECK_DB)
	$(call top-bad-case,port_buffer_moved,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_port_buffer_moved.tcl \
	    $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl,FAIL port_buffers: .*rx_data\[100\])
	$(call top-bad-case,port_buffer_removed,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_port_buffer_removed.tcl \
	    $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl,FAIL port_buffers: .*dec_data\[40\])
	$(call top-bad-case,tile_mirrored,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_tile_mirrored.tcl \
	    $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl,FAIL tiles: tile 7 .*orientation MY)
	$(call top-bad-case,pin_north,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_pin_north.tcl \
	    $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl,FAIL pins: .*hresetn on north)
	$(call top-bad-case,open_scan_input,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_open_scan_input.tcl \
	    $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl,FAIL scan: 0 plain flops outside synchronizers, 1 open scan inputs)

test-lanes-top: $(TOP_BUILD)/5_route.odb
	$(call top-bad-case,bent_lane,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_bent_lane.tcl $(TOP_OPENROAD) $(TOP_FLOW)/lanes.tcl,\
	    FAIL lanes: .* is bent)
	$(call top-bad-case,sample_detour,\
	    CHECK_DB=$< CHECK_FAULT=tests/cases/yvetot_eq_sample_detour.tcl $(TOP_OPENROAD) $(TOP_FLOW)/lanes.tcl,\
	    FAIL lanes: rx_data.100. leaves the span of its port buffer)

# The bad case leaves out the technology LEF, whose vias the DEF names.
test-gds-top: $(TOP_BUILD)/6_final.gds
	$(call top-bad-case,lost_vias,\
	    $(PYTHON_EXE) $(TOP_FLOW)/gds.py --def $(TOP_BUILD)/6_final.def --lyt $(TOP_LYT) \
	        --lef $(filter-out %tech_1x_201209.lef,$(TOP_LEFS)) $(TOP_TILE_LEF) \
	        --gds $(TOP_CELL_GDS) $(TOP_TILE_GDS) \
	        --out $(TOP_BUILD)/bad_cases/lost_vias.gds,\
	    FAIL vias)

# A script of one's own in the top's environment, for looking into a stage's database:
# make top-script TOP_SCRIPT=file.tcl
.PHONY: top-script
top-script:
	$(TOP_OPENROAD) $(TOP_SCRIPT)

# A grid's static drop estimated on the placed top, with each tile at its signed-off power,
# to judge a grid before the block is routed:
# make ir-estimate-top [TOP_IR_DB=build/yvetot_eq/3_place.odb]
TOP_IR_DB ?= $(TOP_BUILD)/3_place.odb
TOP_IR_TILE_MW ?= 19.9
.PHONY: ir-estimate-top
ir-estimate-top:
	@mkdir -p $(TOP_BUILD)/ir_estimate
	TOP_IR_DB=$(TOP_IR_DB) TOP_IR_TILE_MW=$(TOP_IR_TILE_MW) TOP_IR_FOLDER=$(TOP_BUILD)/ir_estimate \
	    $(TOP_OPENROAD) $(TOP_FLOW)/ir_estimate.tcl > $(TOP_BUILD)/ir_estimate/run.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/ir_estimate/run.log; exit 1; }
	@grep -E "^(Net|Percentage drop)" $(TOP_BUILD)/ir_estimate/run.log
