# PATHS
TOP_FLOW  = flow/yvetot_eq
TOP_BUILD = build/yvetot_eq
TOP_VIEWS = $(TOP_BUILD)/tile
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_THREADS ?= 3

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT.
TOP_VTS = LVT RVT SLVT
top_libs = $(foreach vt,$(TOP_VTS),\
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TOP_LIBS_SLOW = $(call top_libs,SS)
TOP_LIBS_TYPICAL = $(call top_libs,TT)
TOP_LIBS_FAST = $(call top_libs,FF)
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# DFFHQx4 has no scan twin. SDF and ICG cells are placed by hand only.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# TILE VIEWS
TOP_TILE_PLACED = $(TILE_RESULTS)/3_place.odb
TOP_TILE_LEF = $(TOP_VIEWS)/yvetot_tile.lef
TOP_TILE_LIBS = $(foreach corner,slow typical fast,$(TOP_VIEWS)/yvetot_tile_$(corner).lib)

# SYNTHESIS
TOP_TILE_RTL = rtl/yvetot_tile.v
TOP_RTL = $(filter-out rtl/yvetot_tile%,$(sort $(wildcard rtl/yvetot_*.v)))
TOP_SDC = constraints/yvetot_eq.flow.sdc
TOP_ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script

# FLOORPLAN
TOP_MARGIN = 2.16
TOP_CHANNEL = 4.32
TOP_REGION_MIN = 24.192
TOP_REGION_UTIL = 0.60
TOP_PIN_PITCH = 0.48

# PLACEMENT
TOP_PLACE_DENSITY = 0.62
TOP_SETUP_MARGIN = 10

export TOP_FLOW TOP_BUILD TOP_VIEWS TOP_PLATFORM TOP_THREADS TOP_VTS
export TOP_LIBS_SLOW TOP_LIBS_TYPICAL TOP_LIBS_FAST TOP_LEFS TOP_DONT_USE
export TOP_TILE_PLACED TOP_TILE_LEF TOP_TILE_RTL TOP_RTL TOP_SDC TOP_ABC_SCRIPT
export TOP_MARGIN TOP_CHANNEL TOP_REGION_MIN TOP_REGION_UTIL TOP_PIN_PITCH
export TOP_PLACE_DENSITY TOP_SETUP_MARGIN
