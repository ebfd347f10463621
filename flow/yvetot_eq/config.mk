# PATHS
TOP_FLOW  = flow/yvetot_eq
TOP_BUILD = build/yvetot_eq
TOP_VIEWS = $(TOP_BUILD)/tile
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_THREADS ?= 8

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
# The views come from the routed tile. Another database can stand in while the tile is built.
TOP_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
TOP_TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
TOP_TILE_LEF = $(TOP_VIEWS)/yvetot_tile.lef
TOP_TILE_LIBS = $(foreach corner,slow typical fast,$(TOP_VIEWS)/yvetot_tile_$(corner).lib)
TOP_TILE_LATENCIES = $(TOP_TILE_LIBS:.lib=.latency)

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

# POWER GRID
TOP_BELT_WIDTH = 0.544

# PLACEMENT
TOP_PLACE_DENSITY = 0.62
TOP_SETUP_MARGIN = 10

# CLOCK TREE
TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
TOP_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
TOP_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
TOP_CLOCK_LIMIT = 401
TOP_CLOCK_MATCH = 20
TOP_HOLD_MARGIN = 10
TOP_BALANCE_TOLERANCE = 10
# Clock wires for the hclk chain's balance, per um (kohm, fF): the trunk's 197 um segments as
# extracted in the sign-off run of commit 330a5d5 (2,610 to 2,650 ohm, 19.5 to 19.6 fF).
TOP_CLOCK_WIRE_RES = 0.0134
TOP_CLOCK_WIRE_CAP = 0.100

# ROUTING
TOP_SIGNAL_LAYERS = M2-M7
TOP_CLOCK_LAYERS = M6-M7
TOP_LAYER_ADJUSTMENT = 0.25
TOP_ANTENNA_ITERATIONS = 3
# Detailed routing moved setup by -11 to +4 ps from global route on routes F and G.
TOP_ROUTE_SETUP_MARGIN = 5
# The ECO routes every wire again, which moved single paths by up to 18 ps of setup.
TOP_ECO_SETUP_MARGIN = 20

# GDS
TOP_CELL_GDS = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LYT = $(TOP_PLATFORM)/KLayout/asap7.lyt

export TOP_FLOW TOP_BUILD TOP_VIEWS TOP_PLATFORM TOP_THREADS TOP_VTS
export TOP_LIBS_SLOW TOP_LIBS_TYPICAL TOP_LIBS_FAST TOP_LEFS TOP_DONT_USE
export TOP_TILE_DB TOP_TILE_GDS TOP_TILE_LEF TOP_TILE_RTL TOP_RTL TOP_SDC TOP_ABC_SCRIPT
export TOP_MARGIN TOP_CHANNEL TOP_REGION_MIN TOP_REGION_UTIL TOP_PIN_PITCH TOP_BELT_WIDTH
export TOP_PLACE_DENSITY TOP_SETUP_MARGIN TOP_ROUTE_SETUP_MARGIN TOP_ECO_SETUP_MARGIN
export TOP_CLOCK_BUFFER TOP_TRUNK_BUFFER TOP_DELAY_BUFFER TOP_CLOCK_LIMIT TOP_CLOCK_MATCH TOP_HOLD_MARGIN
export TOP_BALANCE_TOLERANCE TOP_CLOCK_WIRE_RES TOP_CLOCK_WIRE_CAP
export TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_LAYER_ADJUSTMENT TOP_ANTENNA_ITERATIONS
export TOP_CELL_GDS TOP_LYT
