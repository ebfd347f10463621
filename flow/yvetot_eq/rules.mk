include flow/yvetot_eq/config.mk

.PHONY: synth-top floorplan-top place-top early-top check-top abstract-tile picture-top

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
abstract-tile: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
picture-top: $(TOP_BUILD)/3_place.png

TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# Runs a stage script with its log beside the result, and shows the tail on failure.
define top-stage
	@mkdir -p $(@D)
	$(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# INPUT STAMPS

TOP_STAMPS = $(TOP_BUILD)/stamps

$(eval $(call content-stamp,$(TOP_STAMPS)/tile.sha,\
    $(call hash-files,$(TOP_TILE_PLACED) $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/tile_abstract.sdc)))
$(eval $(call content-stamp,$(TOP_STAMPS)/synth.sha,\
    $(call hash-files,$(TOP_RTL) $(TOP_TILE_RTL) rtl/yvetot_config.vh $(TOP_FLOW)/synth.tcl); \
    $(call hash-words,$(TOP_VTS) $(TOP_DONT_USE) $(TOP_ABC_SCRIPT))))
$(eval $(call content-stamp,$(TOP_STAMPS)/floorplan.sha,\
    $(call hash-files,$(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(wildcard flow/lib/*.tcl) $(TOP_TILE_LEF) $(TOP_TILE_LIBS)); \
    $(call hash-words,$(TOP_MARGIN) $(TOP_CHANNEL) $(TOP_REGION_MIN) $(TOP_REGION_UTIL) $(TOP_PIN_PITCH))))
$(eval $(call content-stamp,$(TOP_STAMPS)/pdn.sha,\
    $(call hash-files,$(TOP_FLOW)/pdn.tcl)))
$(eval $(call content-stamp,$(TOP_STAMPS)/place.sha,\
    $(call hash-files,$(TOP_FLOW)/place.tcl $(TOP_SDC) constraints/yvetot_eq.func.sdc); \
    $(call hash-words,$(TOP_PLACE_DENSITY) $(TOP_SETUP_MARGIN))))

$(TOP_STAMPS)/tile.sha: $(TOP_TILE_PLACED)
$(TOP_STAMPS)/floorplan.sha: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)

# TILE VIEWS

# One corner per session, so each view gets its own corner's clock-to-output.
$(TOP_VIEWS)/yvetot_tile_%.lib: $(TOP_STAMPS)/tile.sha
	$(call top-stage,$(TOP_VIEWS)/abstract_$*.log,TOP_CORNER=$* $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl)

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

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/picture.tcl
	$(call top-stage,$(TOP_BUILD)/3_place_picture.log,\
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl)

# CHECKS

early-top: $(TOP_BUILD)/3_place.odb
	signoff run signoff/yvetot_eq.toml --early $<

check-top: $(TOP_BUILD)/3_place.odb
	CHECK_DB=$< $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl | tee $(TOP_BUILD)/check.log
