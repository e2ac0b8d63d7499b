# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEF = $(LEF_DIR)/fakeram_256x64.lef
export SRAM_LIB = $(LIB_DIR)/fakeram_256x64.lib
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# LVT first: it sets the units and is the base flavour.
VT_FLAVOURS = LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS = $(call corner_libs,SS)
LIBS_TT = $(call corner_libs,TT)
LIBS_FF = $(call corner_libs,FF)

# CELLS
# The platform list bars the weak cells and the HB delay cells. DFFHQx4 has
# no scan twin, and scan flops and clock gates only come in by script or RTL.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE = $(PLATFORM_DONT_USE) SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* *_ASAP7_75t_R
# RVT stays barred through placement, because repair otherwise trades most of
# the LVT base for it. Hold repair after the tree may use it.
export LAYOUT_DONT_USE = $(PLATFORM_DONT_USE) ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFHQN* *_ASAP7_75t_R
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TIE_CELLS = TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
export RX_DELAY_CELL = HB2xp67_ASAP7_75t_L
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# FLOORPLAN
export LANE_UTILIZATION = 54
export LANE_ASPECT = 2.5
export LANE_CORE_MARGIN = 0.54
export TOP_UTILIZATION = 52
export TOP_LANE_CHANNEL = 6.48
export TOP_SIDE_MARGIN = 8.64
export TOP_SPINE_SHARE = 0.5
export TOP_BAND_MIN = 2.16
export TOP_SRAM_CHANNEL_MIN = 4.32
export TAP_DISTANCE = 25
export MACRO_ROW_HALO = 1.08

# ROUTING
export LANE_SIGNAL_LAYERS = M2-M6
export LANE_CLOCK_LAYERS = M4-M6
export TOP_SIGNAL_LAYERS = M2-M7
export TOP_CLOCK_LAYERS = M4-M7

# PLACEMENT
export PLACE_DENSITY = 0.62
# Chains as domain:port bit, matching the scan output budgets of the constraints.
LANE_SCAN_CHAINS = rx_clk:0 core_clk:1 core_clk:2 ring_clk:3
TOP_SCAN_CHAINS = core_clk:16 core_clk:17 core_clk:18 ring_clk:19
export SETUP_MARGIN = 0
