# The OpenROAD flow scripts hold the ASAP7 platform.
FLOW_HOME ?= /opt/orfs/flow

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
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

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
export RX_DELAY_CELL = HB4xp67_ASAP7_75t_R
export RX_CAPTURE_FLOP = SDFHx1_ASAP7_75t_L
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# FLOORPLAN
export LANE_UTILIZATION = 54
export LANE_ASPECT = 2.5
export LANE_CORE_MARGIN = 0.54
export TOP_UTILIZATION = 52
export TOP_LANE_CHANNEL = 6.48
export TOP_SIDE_MARGIN = 8.64
export TOP_NORTH_MARGIN = 0.54
export TOP_SPINE_SHARE = 0.5
export TOP_BAND_MIN = 2.16
export TOP_SRAM_CHANNEL_MIN = 4.32
export TAP_DISTANCE = 25
export MACRO_ROW_HALO = 1.08

# POWER GRID
# Lane M5 straps at 2.7 um keep the drop along the M1 rails within the lane's
# share. At 5.4 um the lane dropped 0.89%.
export LANE_M5_PITCH = 2.7
# The top dropped 5.3% against its 1.6% with M5 at 5.4 um, M7 at 10.8 and the
# M8 and M9 mesh at 21.6, more than half of it under the bumps themselves.
export TOP_M5_PITCH = 2.7
export TOP_M7_PITCH = 5.4
# The M8 and M9 straps are as wide as the kit allows (2.0 um), at the least
# pitch that leaves them their 1.0 um spacing. At 7.2 um the top dropped 1.74%
# at the SRAM row's west end with the bumps half a pitch north of the assumed
# grid.
export TOP_MESH_PITCH = 6.0
export TOP_MESH_WIDTH = 2.0

# ROUTING
export LANE_SIGNAL_LAYERS = M2-M6
export LANE_CLOCK_LAYERS = M4-M6
export TOP_SIGNAL_LAYERS = M2-M7
export TOP_CLOCK_LAYERS = M4-M7

# PLACEMENT
export PLACE_DENSITY = 0.62
# Chains as their domains in shift order and their port bit. The last domain
# is the clock of the scan output budget in the constraints.
LANE_SCAN_CHAINS = core_clk+rx_clk:0 core_clk:1 core_clk:2 core_clk+ring_clk:3
TOP_SCAN_CHAINS = core_clk:16 core_clk:17 core_clk:18 core_clk+ring_clk:19
# DLLx1 is open while its clock is low.
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SETUP_MARGIN = 0

# CAPTURE BAND
# Each delay cell and capture flop stands within this distance of its pin (um).
export RX_BAND_MAX_OFFSET = 2.0
# The stages hold the pin to flop spread 8 ps inside the specification's 40 ps.
export RX_SPREAD_LIMIT = 32

# CLOCK TREE
export SRAM_MASTER = fakeram_256x64
export CTS_BUFFERS = BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 50
export CTS_CLUSTER_SIZE = 64
export RX_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export RX_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
export RX_LEAF_FANOUT = 32
export SRAM_CLOCK_ADVANCE = 3
export HOLD_MARGIN = 5
# Hold repair pads only the ends that miss the margin at the top, where the
# padding of ends that met it took over half of its hold cells. The top's
# margin is raised instead, to keep its fast-corner hold slack.
export HOLD_REPAIR_OPTIONS =
TOP_HOLD_MARGIN = 12
# At the top, hold cells that the extracted wires no longer need go, less
# this guard for the wires that replace them.
TOP_HOLD_RECOVERY_GUARD = 5
# The top's SRAM inputs and lane buses need hold buffers for over a fifth of
# its cells, the repair's default limit.
export HOLD_BUFFER_PERCENT = 60
export HOLD_DONT_USE = $(PLATFORM_DONT_USE) ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFHQN*
# The top frees the HB delay cells for hold as well, since its SRAM inputs
# and lane buses need hold cells by the thousand.
TOP_HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# ROUTING
export ROUTE_LAYER_ADJUSTMENT = 0.25
# The top's spine band is full of hold cells, and at 0.25 its global route
# overflowed on 192 gcell edges. At 0.05 one edge stays one track over, which
# detailed routing clears.
TOP_ROUTE_LAYER_ADJUSTMENT = 0.05
# Detailed routing starts only from global routes within these limits. With
# the lanes' capture band fixed, six edges of the top's spine band stay one
# track over, and detailed routing clears them with no marker. The 1.3 lane
# keeps one edge one track over west of the matcher (13.7, 149.3 um), which
# detailed routing clears as well.
export ROUTE_ENTRY_OVERFLOW = 1
TOP_ROUTE_ENTRY_OVERFLOW = 6
export ROUTE_ENTRY_SETUP_WNS = -30
export ROUTE_ENTRY_HOLD_WNS = -10

# FINISH
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
